#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

SUPPLY_V = 0.70
TOP_SHARE_V = 0.007                # the top's 1.0% of the supply at 1.0 times peak
RAILS = ("VDD", "VSS")
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
FILLERS = ("FILLER", "TAP")

# The top's region and its outer bands, which have no pad row beyond the pads at y = 50 and 200 um
TOP_WEST_UM = 251.69
SOUTH_UM = 42.0
NORTH_UM = 208.0
REGIONS = ("south", "north", "elsewhere")


def fail(message):
    print(f"ir_regions.py: FAIL: {message}")
    sys.exit(1)


def region(x, y):
    if x < TOP_WEST_UM:
        return None
    if y < SOUTH_UM:
        return "south"
    if y > NORTH_UM:
        return "north"
    return "elsewhere"


# READING A VOLTAGE FILE
def worst_by_region(path, rail):
    if not path.is_file():
        fail(f"no voltage file {path}")
    found = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
        if missing:
            fail(f"{path} has no column {', '.join(missing)}")
        for number, row in enumerate(reader, start=2):
            try:
                if None in row or None in row.values():
                    raise ValueError
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                fail(f"{path} line {number} is not a voltage row: {row}")
            if row["Terminal"] != rail:
                fail(f"{path} line {number} is on {row['Terminal']}, not {rail}")
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            if not -1e-6 <= drop < SUPPLY_V:
                fail(f"{path} line {number} gives {volts} V on {rail}, outside the supply")
            place = region(x, y)
            if place is None:
                continue
            # Fillers share the rail node of the cells beside them, so on a tie name a working cell
            rank = (round(drop, 7), not row["Instance"].startswith(FILLERS))
            if place not in found or rank > found[place][0]:
                found[place] = (rank, drop, row["Instance"].replace("\\", ""), x, y)
    for place in REGIONS:
        if place not in found:
            fail(f"{path} has no instance in the {place} part of the top's region")
    return {place: found[place][1:] for place in REGIONS}


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Worst static drop per rail in the top's outer bands and elsewhere in its region.")
    parser.add_argument("folder", help="the folder of VDD.voltage.csv and VSS.voltage.csv (sign-off's OUT/ir)")
    parser.add_argument("--run", required=True, help="the name of the run that wrote the voltage files")
    parser.add_argument("--out", help="the report file")
    args = parser.parse_args()

    lines = [f"Worst static drop in the top's region (x >= {TOP_WEST_UM} um) of {args.run}, at the analysed power",
             f"South is y < {SOUTH_UM:g} um and north is y > {NORTH_UM:g} um. The share is of the top's {TOP_SHARE_V * 1e3:g} mV.",
             "",
             f"{'rail':5} {'region':10} {'drop (mV)':>10} {'share':>7}  worst instance and location (um)"]
    for rail in RAILS:
        for place, (drop, instance, x, y) in worst_by_region(Path(args.folder) / f"{rail}.voltage.csv", rail).items():
            lines.append(f"{rail:5} {place:10} {drop * 1e3:10.2f} {100 * drop / TOP_SHARE_V:6.0f}%  {instance} ({x:g}, {y:g})")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
