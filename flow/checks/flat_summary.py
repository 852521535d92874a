#!/usr/bin/env python3
"""Table of the flat timing sessions; fails on a missing session, an unread line, a driver
without parasitics or negative slack."""
import argparse
import os
import sys

FIELDS = ("setup_wns_ps", "hold_whs_ps", "setup_tns_ps", "hold_tns_ps",
          "unannotated_drivers", "floating_drivers", "clk_reference_shift_ps")
OPTIONAL = ("tck_reference_shift_ps",)


def read_session(path):
    values = {}
    with open(path) as stream:
        header = stream.readline().split()
        if len(header) != 4 or header[0] != "mode" or header[2] != "corner":
            raise ValueError(f"{path}: unread header {' '.join(header)!r}")
        for line in stream:
            parts = line.split()
            if len(parts) != 2 or parts[0] not in FIELDS + OPTIONAL:
                raise ValueError(f"{path}: unread line {line.strip()!r}")
            values[parts[0]] = float(parts[1])
    missing = [field for field in FIELDS if field not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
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
                values = read_session(path)
            except ValueError as error:
                failures.append(str(error))
                continue
            rows.append((mode, corner, values))
            for field in ("setup_wns_ps", "hold_whs_ps"):
                if values[field] < 0:
                    failures.append(f"{mode} {corner}: {field} {values[field]:.1f}")
            if values["unannotated_drivers"] != 0:
                failures.append(f"{mode} {corner}: {values['unannotated_drivers']:.0f} drivers without parasitics")

    print(f"{'mode':8} {'corner':6} {'setup WNS ps':>12} {'setup TNS ps':>12} {'hold WHS ps':>11} "
          f"{'hold TNS ps':>11} {'no net':>6} {'clk ref shift ps':>16}")
    for mode, corner, values in rows:
        print(f"{mode:8} {corner:6} {values['setup_wns_ps']:12.1f} {values['setup_tns_ps']:12.1f} "
              f"{values['hold_whs_ps']:11.1f} {values['hold_tns_ps']:11.1f} "
              f"{values['floating_drivers']:6.0f} {values['clk_reference_shift_ps']:16.1f}")
    for failure in failures:
        print(f"flat timing: {failure}")
    if failures:
        print("flat timing: FAIL")
        return 1
    print("flat timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
