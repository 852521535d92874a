#!/usr/bin/env python3
"""Where the detailed router's violations sit, pass by pass: drc_passes.py REPORT [REPORT ...]"""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s*srcs: (.*)$")
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
SUPPLY = {"net:VDD", "net:VSS"}


def read(path):
    """(type, sources, layer, x, y) of each violation in one report."""
    found = []
    kind = sources = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if match := TYPE.match(line):
                kind = match.group(1)
            elif match := SOURCES.match(line):
                sources = match.group(1).split()
            elif match := BOX.match(line):
                if kind is None or sources is None:
                    sys.exit(f"drc_passes.py: {path}:{number}: box without its type and sources")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                found.append((kind, sources, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = sources = None
            elif line.strip():
                sys.exit(f"drc_passes.py: {path}:{number}: cannot read '{line}'")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--strap-pitch", type=float, default=2.7, help="pitch of the M5 strap pairs, um")
    parser.add_argument("--strap-offset", type=float, default=0.3, help="west edge of the first pair, um")
    parser.add_argument("--strap-span", type=float, default=0.312, help="width of a pair, um")
    parser.add_argument("--near", type=float, default=0.3, help="distance to a strap that counts as near, um")
    parser.add_argument("--clock-pattern", default=r"^net:.*(clk|clock)", help="names of clock nets")
    parser.add_argument("--bin", type=float, default=25.0, help="size of the location bins, um")
    args = parser.parse_args()

    for path in args.reports:
        if not path.is_file():
            sys.exit(f"drc_passes.py: no report {path}")
        violations = read(path)
        total = len(violations)
        supply = sum(1 for entry in violations if SUPPLY & set(entry[1]))
        clock = sum(1 for entry in violations if any(re.search(args.clock_pattern, name) for name in entry[1]))
        near = 0
        for _, _, _, x, _ in violations:
            phase = (x - args.strap_offset + args.near) % args.strap_pitch
            near += phase <= args.strap_span + 2 * args.near
        print(f"{path.name}: {total} violations")
        if not total:
            continue
        print(f"  with a supply net: {supply} ({100.0 * supply / total:.1f}%)")
        print(f"  with a clock net: {clock} ({100.0 * clock / total:.1f}%)")
        print(f"  within {args.near} um of an M5 strap in x: {near} ({100.0 * near / total:.1f}%)"
              f" (a uniform spread gives {100.0 * (args.strap_span + 2 * args.near) / args.strap_pitch:.1f}%)")
        layers = Counter(f"{kind} on {layer}" for kind, _, layer, _, _ in violations)
        for name, value in layers.most_common(6):
            print(f"  {value:6d}  {name}")
        bins = Counter((int(x // args.bin), int(y // args.bin)) for _, _, _, x, y in violations)
        for (column, row), value in bins.most_common(5):
            print(f"  {value:6d}  at x {column * args.bin:.0f} to {(column + 1) * args.bin:.0f},"
                  f" y {row * args.bin:.0f} to {(row + 1) * args.bin:.0f} um")


if __name__ == "__main__":
    main()
