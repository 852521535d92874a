import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import xbar_model as xm  # noqa: E402


def rng():
    return random.Random(7)


def reads(address, count=8):
    return [xm.command(address)] * count


# PACKET FORMAT

@pytest.mark.parametrize("length, words, last", [(64, 9, 7), (65, 10, 0), (71, 10, 6), (72, 10, 7), (1500, 189, 3), (9216, 1153, 7)])
def test_word_count_and_last_bytes(length, words, last):
    assert xm.words_of(length) == words
    assert xm.last_bytes(length) == last


@pytest.mark.parametrize("dest, reply, charge", [(0, 5, 0), (7, 2, 7), (8, 5, 5), (8, 0, 0), (9, 3, 1), (15, 0, 7)])
def test_charge_index(dest, reply, charge):
    assert xm.charge_index(xm.make_header(dest, 64, reply)) == charge


def test_header_fields():
    header = xm.make_header(8, 9216, 6, 0x1234)
    assert (xm.dest_of(header), xm.length_of(header), xm.reply_of(header)) == (8, 9216, 6)
    assert header >> 21 == 0x1234


# INGRESS OUTCOMES

def test_good_packet_is_forwarded_whole():
    packet = xm.data_packet(3, 100, 2, 1, rng())
    outcome = xm.classify(2, packet)
    assert outcome.error is None
    assert outcome.egress == 3
    assert outcome.forwarded == packet.words
    assert (outcome.stored_words, outcome.dropped_words, outcome.filler) == (14, 0, 0)


@pytest.mark.parametrize("dest, length", [(9, 64), (15, 64), (4, 63), (4, 9217), (8, 0), (2, 16383)])
def test_invalid_dest_or_length_is_dropped(dest, length):
    words = [xm.make_header(dest, length)] + [5] * 11
    outcome = xm.classify(1, xm.IngressPacket(words, 3))
    assert outcome.error == xm.KIND_DROPPED
    assert outcome.forwarded is None and outcome.egress is None
    assert outcome.dropped_words == 12 and outcome.descriptor_dropped
    assert outcome.charge == xm.charge_index(words[0])


def test_early_last_gets_filler():
    packet = xm.data_packet(5, 9216, 0, 1, rng())
    short = xm.IngressPacket(packet.words[:8], 2)
    outcome = xm.classify(0, short)
    assert outcome.error == xm.KIND_SHORT
    assert len(outcome.forwarded) == 1153
    assert outcome.forwarded[:8] == packet.words[:8]
    assert outcome.forwarded[8:] == [0] * 1145
    assert outcome.filler == 1145 and outcome.stored_words == 8 and outcome.dropped_words == 0


def test_header_with_last_is_one_word():
    header = xm.make_header(6, 64)
    outcome = xm.classify(4, xm.IngressPacket([header], 7))
    assert outcome.error == xm.KIND_SHORT
    assert outcome.forwarded == [header] + [0] * 8


def test_late_last_drops_extra_words():
    packet = xm.data_packet(1, 64, 3, 1, rng())
    long = xm.IngressPacket(packet.words + [11, 12, 13], 0)
    outcome = xm.classify(3, long)
    assert outcome.error == xm.KIND_LONG
    assert outcome.forwarded == packet.words
    assert outcome.stored_words == 9 and outcome.dropped_words == 3


def test_wrong_bytes_is_forwarded_and_counted():
    packet = xm.data_packet(2, 67, 6, 1, rng())
    outcome = xm.classify(6, xm.IngressPacket(packet.words, 5))
    assert outcome.error == xm.KIND_LONG
    assert outcome.forwarded == packet.words


def test_dropped_packet_counts_once():
    fabric = xm.Fabric()
    header = xm.make_header(12, 20)
    fabric.ingress(2, xm.IngressPacket([header, 1, 2], 1))
    assert fabric.registers.errors[2, xm.KIND_DROPPED] == 1
    assert sum(fabric.registers.errors.values()) == 1


def test_short_packet_with_wrong_bytes_counts_once():
    fabric = xm.Fabric()
    packet = xm.data_packet(2, 200, 5, 1, rng())
    fabric.ingress(5, xm.IngressPacket(packet.words[:4], 1))
    assert fabric.registers.errors[5, xm.KIND_SHORT] == 1
    assert sum(fabric.registers.errors.values()) == 1


# CONFIGURATION UNIT

def test_read_registers_after_reset():
    fabric = xm.Fabric()
    commands = [xm.command(0), xm.command(1), xm.command(2), xm.command(3), xm.command(0x10), xm.command(0x13),
                xm.command(0x2E), xm.command(0x40)]
    result = fabric.run([(0, xm.config_packet(4, commands, 0, 1))])
    answer = result.egress[4][0]
    assert [word & 0xFFFFFFFF for word in answer.words[1:]] == [xm.ID_VALUE, 0, xm.DESC_ENTRIES, 0, 0, 0, 0, 0]
    assert [word >> 32 for word in answer.words[1:]] == [word >> 32 for word in commands]


def test_answer_header_and_length():
    fabric = xm.Fabric()
    packet = xm.config_packet(6, reads(0, 9), 3, 9, length=71)
    result = fabric.run([(3, packet)])
    answer = result.egress[6][0]
    assert answer.header == packet.header & ~0xF | 6
    assert len(answer.words) == len(packet.words) == 10
    assert answer.bytes == 6 and answer.config and answer.source == 3


def test_read_after_write_in_one_packet():
    fabric = xm.Fabric()
    commands = [xm.command(1, 0xCAFEF00D, True), xm.command(1), xm.command(1, 0x1234, True), xm.command(1)] + reads(0, 4)
    answer = fabric.run([(1, xm.config_packet(0, commands, 1, 1))]).egress[0][0]
    assert [word & 0xFFFFFFFF for word in answer.words[1:5]] == [0, 0xCAFEF00D, 0xCAFEF00D, 0x1234]
    assert answer.words[1] >> 32 == commands[0] >> 32


def test_read_only_and_unmapped_writes_do_nothing():
    fabric = xm.Fabric()
    commands = [xm.command(0, 1, True), xm.command(2, 1, True), xm.command(0x13, 5, True), xm.command(0x77, 5, True),
                xm.command(0), xm.command(2), xm.command(0x13), xm.command(0x77)]
    answer = fabric.run([(1, xm.config_packet(2, commands, 1, 1))]).egress[2][0]
    assert [word & 0xFFFFFFFF for word in answer.words[5:]] == [xm.ID_VALUE, xm.DESC_ENTRIES, 0, 0]


def test_error_count_is_sixteen_bits_and_saturates():
    fabric = xm.Fabric()
    address = xm.error_address(7, xm.KIND_SHORT)
    commands = [xm.command(address, 0xFFFFFFFE, True), xm.command(address)] + reads(0, 6)
    first = fabric.run([(0, xm.config_packet(1, commands, 0, 1))]).egress[1][0]
    assert first.words[2] & 0xFFFFFFFF == 0xFFFE
    header = xm.make_header(3, 64)
    traffic = [(7, xm.IngressPacket([header], 7)), (7, xm.IngressPacket([header], 7)), (7, xm.IngressPacket([header], 7)),
               (0, xm.config_packet(1, reads(address), 0, 2))]
    second = fabric.run(traffic).egress[1][-1]
    assert second.words[1] & 0xFFFFFFFF == 0xFFFF


def test_error_counters_by_port_and_kind():
    fabric = xm.Fabric()
    random_source = rng()
    good = xm.data_packet(0, 64, 4, 1, random_source)
    traffic = [(4, xm.IngressPacket([xm.make_header(9, 64), 1], 7)),
               (4, xm.IngressPacket(good.words[:3], 7)),
               (4, xm.IngressPacket(good.words + [1], 7)),
               (4, xm.IngressPacket(good.words, 3))]
    commands = [xm.command(xm.error_address(4, kind)) for kind in range(3)] + reads(0, 5)
    answer = fabric.run(traffic + [(0, xm.config_packet(0, commands, 0, 2))]).egress[0][-1]
    assert [word & 0xFFFFFFFF for word in answer.words[1:4]] == [1, 1, 2]


def test_short_config_packet_fills_with_reads_of_id():
    fabric = xm.Fabric()
    packet = xm.config_packet(5, [xm.command(1, 77, True), xm.command(1)] + reads(0, 8), 2, 1, length=80)
    short = xm.IngressPacket(packet.words[:3], 7)
    result = fabric.run([(2, short)])
    answer = result.egress[5][0]
    assert len(answer.words) == 11
    assert answer.words[3:] == [xm.ID_VALUE] * 8
    assert result.errors[2, xm.KIND_SHORT] == 1


def test_config_packet_with_bad_length_is_dropped():
    fabric = xm.Fabric()
    packet = xm.config_packet(3, [xm.command(1, 5, True)] * 7, 0, 1)
    result = fabric.run([(0, packet)])
    assert result.egress[3] == []
    assert result.errors[0, xm.KIND_DROPPED] == 1
    assert fabric.registers.scratch == 0


def test_reset_clears_registers():
    fabric = xm.Fabric()
    fabric.run([(0, xm.config_packet(3, [xm.command(1, 5, True)] * 8, 0, 1))])
    fabric.ingress(1, xm.IngressPacket([xm.make_header(10, 64)], 7))
    fabric.reset()
    assert fabric.registers.scratch == 0
    assert not any(fabric.registers.errors.values())


# CREDITS

def test_every_case_returns_its_credit():
    fabric = xm.Fabric()
    random_source = rng()
    long = xm.data_packet(5, 9216, 0, 1, random_source)
    traffic = [(0, xm.IngressPacket(long.words[:8], 7)),
               (0, xm.data_packet(5, 64, 0, 2, random_source)),
               (0, xm.IngressPacket([xm.make_header(13, 64)] + [0] * 30, 7)),
               (0, xm.IngressPacket(xm.data_packet(5, 64, 0, 3, random_source).words + [0, 0], 7))]
    result = fabric.run(traffic)
    assert result.word_credits[0, 5] == 8 + 9 + 31 + 11
    assert result.desc_credits[0, 5] == 4
    assert [len(packet.words) for packet in result.from_source(5, 0)] == [1153, 9, 9]
    assert result.outcomes[0].stored_words == 8


def test_outputs_keep_source_order():
    fabric = xm.Fabric()
    random_source = rng()
    traffic = [(port, xm.data_packet(7, 64, port, sequence, random_source)) for sequence in range(4) for port in (1, 6)]
    result = fabric.run(traffic)
    for port in (1, 6):
        sequences = [packet.header >> 24 & 0xFFFF for packet in result.from_source(7, port)]
        assert sequences == [0, 1, 2, 3]
