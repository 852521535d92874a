#!/usr/bin/env python3
"""Adds the partition's derates to the setup and hold arcs of its timing view.

write_timing_model ignores set_timing_derate, so each input's setup_rising and
hold_rising arc holds the partition's own clock and data paths underated. The top
derates the view's delay arcs like any cell's, but no derate of the top reaches a check
arc: its hold and setup at the partition's inputs then read better than flat timing.

abstract.tcl finds each input's worst slack for each data edge and check, launched at
the ideal clock edge, once with the view's constraints and once with the partition's
derates added, and lists them (ps):

    port <TAB> rise|fall <TAB> hold|setup <TAB> underated slack <TAB> derated slack

Each arc of the model must equal its worst underated slack's constraint: arc + slack is
then one constant for every hold arc of one clock (its hold uncertainty, negated) and one
for every setup arc of one clock (its period less its setup uncertainty). The script
stops if it is not, if an arc has no slack or a slack no arc, or if the derates made a
slack better; it then adds the underated slack less the derated one to each arc and
rewrites the view.

    view_check_derates.py --lib VIEW.lib --slacks SLACKS.tsv [--out OUT.lib] [--report R]
"""
import argparse
import re
import sys

TOLERANCE_PS = 0.01

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
CHECK = re.compile(r'^\s*timing_type\s*:\s*(hold|setup)_rising\s*;\s*$')
CONSTRAINT = re.compile(r'^\s*(rise|fall)_constraint\(scalar\)\s*\{\s*$')
VALUE = re.compile(r'^(\s*values\(")([-+0-9.eE]+)("\);\s*)$')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:')
TIMING = re.compile(r'^\s*timing\(\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;\s*$')


class ViewError(Exception):
    pass


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip('\n')
            if not line:
                continue
            fields = line.split('\t')
            if len(fields) != 5 or fields[1] not in ('rise', 'fall') or fields[2] not in ('hold', 'setup'):
                raise ViewError(f"{path}:{number}: unparsed line '{line}'")
            try:
                underated, derated = float(fields[3]), float(fields[4])
            except ValueError:
                raise ViewError(f"{path}:{number}: unparsed slack in '{line}'") from None
            key = tuple(fields[:3])
            if key in slacks:
                raise ViewError(f"{path}:{number}: {' '.join(key)} listed twice")
            slacks[key] = (underated, derated)
    if not slacks:
        raise ViewError(f"{path}: no slacks")
    return slacks


def find_arcs(lines):
    """Returns {(pin, edge, check): (line index, value, clock pin)} for the scalar check arcs."""
    arcs = {}
    pin = check = edge = related = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin, check, edge, related = match.group(2), None, None, None
            continue
        if TIMING.match(line):
            check, edge, related = None, None, None
            continue
        match = RELATED.match(line)
        if match:
            related = match.group(1)
            continue
        match = CHECK.match(line)
        if match:
            check, edge = match.group(1), None
            continue
        if TIMING_TYPE.match(line):
            check, edge = None, None
            continue
        if check is None:
            continue
        if re.match(r'^\s*(rise|fall)_constraint\(', line) and not CONSTRAINT.match(line):
            raise ViewError(f"line {index + 1}: a {check} arc of {pin} is not a scalar: '{line.strip()}'")
        match = CONSTRAINT.match(line)
        if match:
            edge = match.group(1)
            continue
        match = VALUE.match(line)
        if match and edge is not None:
            if pin is None:
                raise ViewError(f"line {index + 1}: a {check} arc outside any pin")
            if related is None:
                raise ViewError(f"line {index + 1}: a {check} arc of {pin} names no clock pin ahead of its value")
            key = (pin, edge, check)
            if key in arcs:
                raise ViewError(f"line {index + 1}: {' '.join(key)} has two arcs")
            arcs[key] = (index, float(match.group(2)), related)
            edge = None
    return arcs


def correct(lines, slacks):
    arcs = find_arcs(lines)
    if not arcs:
        raise ViewError("the view has no setup or hold arc")
    missing = sorted(set(arcs) - set(slacks))
    if missing:
        raise ViewError(f"{len(missing)} arcs without a slack, first {' '.join(missing[0])}")
    extra = sorted(set(slacks) - set(arcs))
    if extra:
        raise ViewError(f"{len(extra)} slacks without an arc, first {' '.join(extra[0])}")

    summary = {}
    for check in ('hold', 'setup'):
        keys = sorted(key for key in arcs if key[2] == check)
        if not keys:
            raise ViewError(f"the view has no {check} arc")
        for clock in sorted({arcs[key][2] for key in keys}):
            group = [key for key in keys if arcs[key][2] == clock]
            sums = [arcs[key][1] + slacks[key][0] for key in group]
            if max(sums) - min(sums) > TOLERANCE_PS:
                worst = max(group, key=lambda key: abs(arcs[key][1] + slacks[key][0] - sums[0]))
                raise ViewError(f"{check} arcs to {clock} do not follow their worst slacks: arc plus slack runs"
                                f" from {min(sums):.3f} to {max(sums):.3f} ps ({' '.join(worst)})")
        corrections = []
        for key in keys:
            underated, derated = slacks[key]
            if derated > underated + TOLERANCE_PS:
                raise ViewError(f"the derates made {' '.join(key)} better: {underated:.3f} to {derated:.3f} ps")
            corrections.append(max(0.0, underated - derated))
        if max(corrections) <= TOLERANCE_PS:
            raise ViewError(f"the derates changed no {check} slack: were they set?")
        for key, correction in zip(keys, corrections):
            index, value, _ = arcs[key]
            match = VALUE.match(lines[index])
            lines[index] = f"{match.group(1)}{value + correction:.5f}{match.group(3)}"
        summary[check] = (len(keys), min(corrections), max(corrections))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--lib', required=True)
    parser.add_argument('--slacks', required=True)
    parser.add_argument('--out')
    parser.add_argument('--report')
    args = parser.parse_args()
    try:
        with open(args.lib) as stream:
            lines = stream.read().split('\n')
        summary = correct(lines, read_slacks(args.slacks))
    except (OSError, ViewError) as error:
        print(f"view_check_derates.py: {error}", file=sys.stderr)
        return 1
    with open(args.out or args.lib, 'w') as stream:
        stream.write('\n'.join(lines))
    text = ''.join(f"{check} arcs {count}, derates added {low:.2f} to {high:.2f} ps\n"
                   for check, (count, low, high) in summary.items())
    sys.stdout.write(text)
    if args.report:
        with open(args.report, 'w') as stream:
            stream.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
