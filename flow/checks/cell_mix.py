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
    for master, value in sorted(others.items()):
        print(f"not counted: {value} x {master}")
    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt_pct:
        sys.exit(f"cell_mix.py: SLVT share {share:.1f}% over {args.max_slvt_pct}%")
    print(f"SLVT share {share:.1f}% (at most {args.max_slvt_pct}%)")


if __name__ == "__main__":
    main()
