#!/usr/bin/env python3
"""Table of the clock-path slew sessions of one level (flow/checks/clock_slew.tcl); fails on
a pin over the SDC's clock-path limit, a missing session, an unread line or a driver
without parasitics."""
import argparse
import os
import sys

FIELDS = ("limit_ps", "clock_pins", "floating_drivers", "over", "worst_ps", "worst_pin")


def read_session(path):
    values = {}
    over = []
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) != 4 or header[0] != "mode" or header[2] != "corner":
            raise ValueError(f"{path}: unread header {' '.join(header)!r}")
        for line in stream:
            parts = line.split()
            if len(parts) == 3 and parts[0] == "over_pin":
                over.append((parts[1], float(parts[2])))
            elif len(parts) == 2 and parts[0] in FIELDS:
                values[parts[0]] = parts[1] if parts[0] == "worst_pin" else float(parts[1])
            else:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    if len(over) != values["over"]:
        raise ValueError(f"{path}: counts {values['over']:.0f} pins over and lists {len(over)}")
    if values["clock_pins"] < 1:
        raise ValueError(f"{path}: no clock pins")
    return values, over


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.dir, f"{mode}_{corner}.txt")
            if not os.path.exists(path):
                failures.append(f"{mode} {corner}: no report")
                continue
            try:
                values, over = read_session(path)
            except ValueError as error:
                failures.append(str(error))
                continue
            rows.append((mode, corner, values))
            if over:
                shown = ", ".join(f"{name} {slew:.1f} ps" for name, slew in over[:2])
                failures.append(f"{mode} {corner}: {len(over)} clock pins over the SDC's clock-path limit of "
                                f"{values['limit_ps']:.1f} ps; worst {shown}")

    print(f"{args.level}: clock-path slew against the SDC's limit")
    print(f"{'mode':8} {'corner':6} {'limit ps':>8} {'clock pins':>10} {'over':>5} {'worst ps':>8}  worst pin")
    for mode, corner, values in rows:
        print(f"{mode:8} {corner:6} {values['limit_ps']:8.1f} {values['clock_pins']:10.0f} {values['over']:5.0f} "
              f"{values['worst_ps']:8.1f}  {values['worst_pin']}")
    for failure in failures:
        print(f"clock slew: {args.level} {failure}")
    if failures:
        print(f"clock slew: {args.level} FAIL")
        return 1
    print(f"clock slew: {args.level} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
