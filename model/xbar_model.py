import dataclasses

PORTS = 8
QUEUE_WORDS = 64
DESC_ENTRIES = 5
TOP_QUEUE_WORDS = 128
CONFIG_DEST = 8
MIN_LENGTH = 64
MAX_LENGTH = 9216

ID_VALUE = 0x58424152
IDCODE = 0x15842001
ADDRESS_ID = 0x0000
ADDRESS_SCRATCH = 0x0001
ADDRESS_PARAMETERS = 0x0002
ADDRESS_ERRORS = 0x0010
ERROR_KINDS = 3
COUNT_MAX = 0xFFFF

KIND_DROPPED = 0
KIND_SHORT = 1
KIND_LONG = 2

MASK64 = (1 << 64) - 1


# PACKET FIELDS

def make_header(dest, length, reply=0, user=0):
    return (dest & 0xF) | (length & 0x3FFF) << 4 | (reply & 0x7) << 18 | (user << 21) & MASK64


def dest_of(header):
    return header & 0xF


def length_of(header):
    return header >> 4 & 0x3FFF


def reply_of(header):
    return header >> 18 & 0x7


def words_of(length):
    return 1 + (length + 7) // 8


def last_bytes(length):
    """Value of the bytes field on the last word: valid bytes minus one."""
    return (length - 1) % 8


def charge_index(header):
    dest = dest_of(header)
    if dest < PORTS:
        return dest
    if dest == CONFIG_DEST:
        return reply_of(header)
    return dest % PORTS


def length_valid(length):
    return MIN_LENGTH <= length <= MAX_LENGTH


def error_address(port, kind):
    return ADDRESS_ERRORS + 4 * port + kind


def command(address, data=0, write=False):
    return (1 << 63 if write else 0) | (address & 0xFFFF) << 32 | data & 0xFFFFFFFF


# TRANSACTIONS

@dataclasses.dataclass
class IngressPacket:
    """Words as the sender offers them; last is on the final word, which carries bytes."""
    words: list
    bytes: int = 7

    @property
    def header(self):
        return self.words[0]


@dataclasses.dataclass
class EgressPacket:
    words: list
    bytes: int
    source: int
    config: bool = False

    @property
    def header(self):
        return self.words[0]


@dataclasses.dataclass
class Outcome:
    """What the fabric owes for one ingress packet."""
    port: int
    charge: int                 # queue of the input that pays for the packet
    egress: int = None          # output that carries the packet or its answer; None when dropped
    forwarded: list = None      # words as stored, filler included; None when dropped
    filler: int = 0
    error: int = None           # error kind, or None
    stored_words: int = 0       # word credits returned as the words reach the top queue
    dropped_words: int = 0      # word credits returned at once
    descriptor_dropped: bool = False

    @property
    def word_credits(self):
        return self.stored_words + self.dropped_words


def classify(port, packet):
    """The specification's rules for one packet, without the configuration unit."""
    header = packet.header
    sent = len(packet.words)
    outcome = Outcome(port=port, charge=charge_index(header))
    dest, length = dest_of(header), length_of(header)
    if dest > CONFIG_DEST or not length_valid(length):
        outcome.error = KIND_DROPPED
        outcome.dropped_words = sent
        outcome.descriptor_dropped = True
        return outcome

    total = words_of(length)
    outcome.egress = dest if dest < PORTS else reply_of(header)
    if sent < total:
        outcome.error = KIND_SHORT
        outcome.filler = total - sent
        outcome.forwarded = list(packet.words) + [0] * outcome.filler
        outcome.stored_words = sent
    elif sent > total:
        outcome.error = KIND_LONG
        outcome.forwarded = list(packet.words[:total])
        outcome.stored_words = total
        outcome.dropped_words = sent - total
    else:
        if packet.bytes != last_bytes(length):
            outcome.error = KIND_LONG
        outcome.forwarded = list(packet.words)
        outcome.stored_words = total
    return outcome


# REGISTERS AND CONFIGURATION UNIT

class Registers:
    def __init__(self, desc_entries=DESC_ENTRIES):
        self.desc_entries = desc_entries
        self.reset()

    def reset(self):
        self.scratch = 0
        self.errors = {(port, kind): 0 for port in range(PORTS) for kind in range(ERROR_KINDS)}

    def count_error(self, port, kind):
        self.errors[port, kind] = min(self.errors[port, kind] + 1, COUNT_MAX)

    def error_key(self, address):
        offset = address - ADDRESS_ERRORS
        if 0 <= offset < 4 * PORTS and offset % 4 < ERROR_KINDS:
            return offset // 4, offset % 4
        return None

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_SCRATCH:
            return self.scratch
        if address == ADDRESS_PARAMETERS:
            return self.desc_entries & 0xFF
        key = self.error_key(address)
        return self.errors[key] if key else 0

    def write(self, address, data):
        if address == ADDRESS_SCRATCH:
            self.scratch = data & 0xFFFFFFFF
        key = self.error_key(address)
        if key:
            self.errors[key] = data & 0xFFFF

    def execute(self, word):
        """One command word; returns the answer word."""
        address = word >> 32 & 0xFFFF
        before = self.read(address)
        if word >> 63 & 1:
            self.write(address, word & 0xFFFFFFFF)
        return word & 0xFFFFFFFF00000000 | before

    def answer(self, forwarded):
        """Answer packet for a stored configuration packet, filler included."""
        header = forwarded[0] & ~0xF | reply_of(forwarded[0])
        return [header] + [self.execute(word) for word in forwarded[1:]]


# FABRIC

@dataclasses.dataclass
class Result:
    egress: dict                # output: [EgressPacket] in the order the scenario produced them
    outcomes: list              # Outcome of each ingress packet, in scenario order
    word_credits: dict          # (port, queue): word credits owed
    desc_credits: dict          # (port, queue): descriptor credits owed
    errors: dict                # (port, kind): counter value at the end

    def from_source(self, output, source):
        return [packet for packet in self.egress[output] if packet.source == source]


class Fabric:
    """Packets are taken one at a time in scenario order, so every error is counted before the
    next configuration packet runs."""

    def __init__(self, desc_entries=DESC_ENTRIES):
        self.registers = Registers(desc_entries)

    def reset(self):
        self.registers.reset()

    def ingress(self, port, packet):
        outcome = classify(port, packet)
        if outcome.error is not None:
            self.registers.count_error(port, outcome.error)
        return outcome

    def egress_packet(self, outcome):
        length = length_of(outcome.forwarded[0])
        config = dest_of(outcome.forwarded[0]) == CONFIG_DEST
        words = self.registers.answer(outcome.forwarded) if config else list(outcome.forwarded)
        return EgressPacket(words, last_bytes(length), outcome.port, config)

    def run(self, traffic):
        egress = {output: [] for output in range(PORTS)}
        word_credits = {(port, queue): 0 for port in range(PORTS) for queue in range(PORTS)}
        desc_credits = dict(word_credits)
        outcomes = []
        for port, packet in traffic:
            outcome = self.ingress(port, packet)
            outcomes.append(outcome)
            word_credits[port, outcome.charge] += outcome.word_credits
            desc_credits[port, outcome.charge] += 1
            if outcome.forwarded is not None:
                egress[outcome.egress].append(self.egress_packet(outcome))
        return Result(egress, outcomes, word_credits, desc_credits, dict(self.registers.errors))


# PACKET BUILDERS

def payload(length, rng):
    return [rng.getrandbits(64) for _ in range(words_of(length) - 1)]


def data_packet(dest, length, source, sequence, rng):
    user = source | (sequence & 0xFFFF) << 3 | rng.getrandbits(24) << 19
    header = make_header(dest, length, 0, user)
    return IngressPacket([header] + payload(length, rng), last_bytes(length))


def config_packet(reply, commands, source, sequence, rng=None, length=None):
    """A configuration packet; length defaults to eight bytes per command."""
    length = length or 8 * len(commands)
    user = source | (sequence & 0xFFFF) << 3 | (rng.getrandbits(24) if rng else 0) << 19
    header = make_header(CONFIG_DEST, length, reply, user)
    return IngressPacket([header] + list(commands), last_bytes(length))
