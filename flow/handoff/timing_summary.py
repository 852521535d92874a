#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "TT", "FF")
CHECKS = ("setup", "hold")

PATH_START = re.compile(r"^Startpoint: (\S+)")
PATH_END = re.compile(r"^Endpoint: (\S+)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"timing_summary.py: FAIL: {message}")
    sys.exit(1)


def worst(path):
    """(slack in ps, startpoint, endpoint, paths) of the worst path in an OpenSTA path report."""
    if not path.is_file():
        fail(f"no report {path}")
    paths, start, end = [], None, None
    for line in path.read_text().splitlines():
        if match := PATH_START.match(line):
            start, end = match.group(1), None
        elif match := PATH_END.match(line):
            end = match.group(1)
        elif match := SLACK.match(line):
            if start is None or end is None:
                fail(f"{path}: a slack line without its start and end points")
            paths.append((float(match.group(1)) * 1000, start, end))
            start, end = None, None
    if not paths:
        fail(f"{path} holds no path")
    return (*min(paths), len(paths))


def main():
    parser = argparse.ArgumentParser(description="Worst setup and hold path per mode and corner of sign-off runs.")
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "RUN"), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for level, run in args.level:
        lines.append(f"{level}: sign-off run {Path(run).resolve().name}, worst path of each report (slack in ps)")
        lines.append(f"{'mode':8} {'corner':6} {'check':5} {'slack':>8} {'paths':>5}  startpoint -> endpoint")
        for mode in MODES:
            for corner in CORNERS:
                for check in CHECKS:
                    slack, start, end, count = worst(Path(run) / "timing" / mode / corner / f"{check}.rpt")
                    lines.append(f"{mode:8} {corner:6} {check:5} {slack:8.1f} {count:5d}  {start} -> {end}")
        lines.append("")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"timing_summary.py: {args.out}")


if __name__ == "__main__":
    main()
