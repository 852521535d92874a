#!/usr/bin/env python3
"""Print the timing and size figures that ORFS logged for the stages whose logs start with PREFIX.

Usage: report_stage.py LOG_DIR PREFIX
"""
import glob
import json
import os
import sys

KEYS = [
    ("timing__setup__ws", "WNS"),
    ("timing__setup__tns", "TNS"),
    ("timing__hold__ws", "hold WS"),
    ("design__instance__count", "cells"),
    ("design__instance__area", "cell area"),
    ("design__instance__utilization", "utilization"),
    ("timing__drv__hold_violation_count", "hold misses"),
]


def main():
    log_dir, prefix = sys.argv[1], sys.argv[2]
    files = sorted(glob.glob(os.path.join(log_dir, prefix + "*.json")))
    if not files:
        raise SystemExit(f"report_stage: no {prefix}*.json in {log_dir}")
    for path in files:
        data = json.load(open(path))
        found = []
        for key, label in KEYS:
            values = [v for k, v in data.items() if k.endswith(key)]
            if values:
                found.append(f"{label} {values[-1]}")
        if found:
            print(f"{os.path.basename(path)}: " + ", ".join(found))


if __name__ == "__main__":
    main()
