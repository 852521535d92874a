#!/usr/bin/env python3
"""Threshold-voltage mix and hold buffers of an ASAP7 netlist: cell_mix.py NETLIST [--max-slvt-pct PCT]"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count(path):
    counts = {name: 0 for name in FLAVOURS.values()}
    others = {}
    hold = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            if PHYSICAL.match(master):
                continue
            flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
            if flavour:
                counts[FLAVOURS[flavour.group(1)]] += 1
                if name.lstrip("\\").startswith("hold"):
                    hold += 1
            elif "ASAP7" in master:
                sys.exit(f"cell_mix.py: {path}:{number}: cannot read the threshold voltage of {master}")
            else:
                others[master] = others.get(master, 0) + 1
    return counts, others, hold


# HOLD BUFFERS AT REGISTER-FILE INPUTS
STATEMENT_END = re.compile(r";\s*$")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){}]*?)\s*\)")
MACRO = "fakeregfile_128x64"


def statements(path):
    """(master, name, {pin: net}) of every instance, joined across lines."""
    text = []
    with open(path) as stream:
        for line in stream:
            text.append(line)
            if STATEMENT_END.search(line):
                joined = " ".join(part.strip() for part in text)
                text = []
                match = INSTANCE.match(joined)
                if match and match.group(1) not in KEYWORDS:
                    pins = {pin: [bit.strip() for bit in net.strip("{} ").split(",")]
                            for pin, net in PIN.findall(joined)}
                    yield match.group(1), match.group(2).lstrip("\\"), pins


def macro_hold(path):
    """Hold buffers in the chains that end at register-file inputs, and the inputs that have any."""
    drivers = {}
    macro_inputs = []
    for master, name, pins in statements(path):
        if master == MACRO:
            macro_inputs += [net for pin, nets in pins.items() if pin.endswith("_in") for net in nets]
        elif name.startswith("hold"):
            if len(pins.get("A", [])) != 1 or len(pins.get("Y", [])) != 1:
                sys.exit(f"cell_mix.py: {path}: hold buffer {name} without pins A and Y")
            drivers[pins["Y"][0]] = pins["A"][0]
    buffers = 0
    padded = 0
    for net in macro_inputs:
        depth = 0
        while net in drivers:
            net = drivers.pop(net)
            depth += 1
        buffers += depth
        padded += depth > 0
    return len(macro_inputs), padded, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=32.0)
    args = parser.parse_args()

    counts, others, hold = count(args.netlist)
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"cell_mix.py: no standard cell found in {args.netlist}")
    print(f"netlist {args.netlist}")
    print(f"standard cells {total}")
    for name, value in counts.items():
        print(f"{name} {value} ({100.0 * value / total:.1f}%)")
    print(f"hold buffers {hold}")
    inputs, padded, buffers = macro_hold(args.netlist)
    print(f"hold buffers at register-file inputs {buffers} on {padded} of {inputs} inputs")
    for master, value in sorted(others.items()):
        print(f"not counted: {value} x {master}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt_pct:
        sys.exit(f"cell_mix.py: SLVT share {share:.1f}% over {args.max_slvt_pct}%")
    print(f"SLVT share {share:.1f}% (at most {args.max_slvt_pct}%)")


if __name__ == "__main__":
    main()
