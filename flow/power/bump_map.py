#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import tempfile
from pathlib import Path

# DIE AND REGIONS (um, die coordinates, origin at the south-west corner)
PARTITIONS = 4
PARTITION_WIDTH = 233.658          # synthesis at 52% utilization, 5 descriptor entries
PARTITION_HEIGHT = 43.74           # 160 rows of 0.27 um and one spare row at each edge
PARTITION_X = 10.032               # west margin for the ingress port buffers
PARTITION_Y = 28.416               # southmost copy, above the test pins and the TAP
PARTITION_PITCH = 50.016           # 1,042 M4 tracks, nearest to the bump pitch
CORRIDOR_WIDTH = 8.0               # clock trunk and the links' vertical runs
DIE_WIDTH = 367.7
DIE_HEIGHT = 237.0

# BUMPS
# The rails alternate along both axes, so every column carries both rails and the
# top's M9 brings the rail that has no pad in a band from the pads 50 um north and south
BUMP_PITCH = 50.0
BUMP_SIZE = 16.0
BUMP_X_OFFSET = 9.4                # x of the first column; eight columns fit up to 9.7
BUMP_Y_OFFSET = 50.0               # y of the southmost row
BUMP_ROWS = 4
CORNER_NET = "VDD"                 # the south-west pad
OTHER_NET = {"VDD": "VSS", "VSS": "VDD"}

# FEED POINTS
FEED_STEP = 2.0                    # spacing of the points along a strap under a bump
PARTITION_FEED_LAYER = "M8"
TOP_FEED_LAYER = "M9"
PARTITION_INSTANCE = "u_rowgroup{}"

TOP_REGION_X = PARTITION_X + PARTITION_WIDTH + CORRIDOR_WIDTH
HEADER = "# Written by flow/power/bump_map.py from the bump map and the {} grid; run it again after a change to either.\n"


def partition_origin(index):
    """Lower-left corner of partition `index`; 0 is the northmost."""
    return PARTITION_X, round(PARTITION_Y + (PARTITIONS - 1 - index) * PARTITION_PITCH, 3)


def columns():
    """x of every bump column that fits in the die."""
    result = []
    x = BUMP_X_OFFSET
    while x + BUMP_SIZE / 2 <= DIE_WIDTH:
        result.append(round(x, 3))
        x += BUMP_PITCH
    if not result or result[0] < BUMP_SIZE / 2:
        sys.exit("bump_map.py: the first bump column lies outside the die")
    return result


def bumps():
    """(net, x, y, size) of every bump: one row at the centre of each band, rails in a checkerboard."""
    result = []
    for row in range(BUMP_ROWS):
        y = BUMP_Y_OFFSET + row * BUMP_PITCH
        for index, x in enumerate(columns()):
            net = CORNER_NET if (row + index) % 2 == 0 else OTHER_NET[CORNER_NET]
            result.append((net, x, round(y, 3), BUMP_SIZE))
    return result


def ends():
    """For each region and rail, the columns that carry the rail over it and the reach from each end to a pad edge."""
    regions = {"partition": (PARTITION_X, PARTITION_X + PARTITION_WIDTH),
               "top": (PARTITION_X + PARTITION_WIDTH, DIE_WIDTH)}
    rows = []
    for region, (low, high) in regions.items():
        for net in ("VDD", "VSS"):
            over = sorted({x for bump_net, x, _, size in bumps() if bump_net == net
                           and x + size / 2 > low and x - size / 2 < high})
            if not over:
                sys.exit(f"bump_map.py: no {net} bump lies over the {region} region")
            west = max(0.0, over[0] - BUMP_SIZE / 2 - low)
            east = max(0.0, high - over[-1] - BUMP_SIZE / 2)
            rows.append((region, net, len(over), round(west, 2), round(east, 2)))
    return rows


def band_nets(index):
    """Rail of the pad of each column in the band of partition `index`."""
    _, y0 = partition_origin(index)
    centre = y0 + PARTITION_HEIGHT / 2
    return {x: net for net, x, y, size in bumps() if abs(y - centre) <= size / 2}


# STRAPS FROM THE DATABASE
DUMP_TCL = """
read_db {odb}
set out [open {tsv} w]
foreach net [[ord::get_db_block] getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  foreach wire [$net getSWires] {{ foreach box [$wire getWires] {{
    if {{[$box isVia]}} continue
    puts $out "[$net getName]\\t[[$box getTechLayer] getName]\\t[$box xMin]\\t[$box yMin]\\t[$box xMax]\\t[$box yMax]"
  }} }}
}}
foreach inst [[ord::get_db_block] getInsts] {{
  puts $out "@INST\\t[$inst getName]\\t[[$inst getBBox] xMin]\\t[[$inst getBBox] yMin]\\t[[$inst getBBox] xMax]\\t[[$inst getBBox] yMax]"
}}
puts $out "@UNITS\\t[[ord::get_db_block] getDbUnitsPerMicron]"
close $out
"""


def straps(odb):
    """Supply wires {(net, layer): [(x0, y0, x1, y1)]} and instance boxes {name: box}, in um."""
    if not Path(odb).is_file():
        sys.exit(f"bump_map.py: no database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        tsv, script = Path(folder) / "straps.tsv", Path(folder) / "dump.tcl"
        script.write_text(DUMP_TCL.format(odb=Path(odb).resolve(), tsv=tsv))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)],
                             capture_output=True, text=True)
        if run.returncode != 0 or not tsv.is_file():
            sys.exit(f"bump_map.py: openroad could not read {odb}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        lines = [line.split("\t") for line in tsv.read_text().splitlines()]
    units = next((float(line[1]) for line in lines if line[0] == "@UNITS"), None)
    if not units:
        sys.exit(f"bump_map.py: {odb} gave no database units")
    wires, instances = {}, {}
    for line in lines:
        if line[0] == "@UNITS":
            continue
        box = tuple(int(value) / units for value in line[2:6])
        if line[0] == "@INST":
            instances[line[1]] = box
        else:
            wires.setdefault((line[0], line[1]), []).append(box)
    return wires, instances


def partition_sources(wires, origin):
    """Points on the partition's M8 straps under every pad above it, for both rails, in the partition's coordinates.

    The rail without a pad in a column enters the same straps over the whole column
    from M9, so the pad's footprint is the smaller entry of either rail."""
    x0, y0 = origin
    sources = {}
    for net in ("VDD", "VSS"):
        points = []
        for _, bump_x, bump_y, size in bumps():
            x, y = bump_x - x0, bump_y - y0
            if not 0 <= y <= PARTITION_HEIGHT:
                continue
            for left, low, right, high in wires.get((net, PARTITION_FEED_LAYER), []):
                centre = (low + high) / 2
                if abs(centre - y) > size / 2 or right - left < high - low:
                    continue
                offset = -size / 2 + FEED_STEP / 2
                while offset < size / 2:
                    if left + (high - low) <= x + offset <= right - (high - low):
                        points.append((PARTITION_FEED_LAYER, round(x + offset, 3), round(centre, 3)))
                    offset += FEED_STEP
        if not points:
            sys.exit(f"bump_map.py: no {PARTITION_FEED_LAYER} strap of {net} lies under a bump")
        sources[net] = points
    return sources


def top_sources(wires):
    """Points on the top's M9 straps under the bumps, 2 um apart along each strap, in die coordinates."""
    sources = {}
    for net in ("VDD", "VSS"):
        points = []
        for bump_net, x, y, size in bumps():
            if bump_net != net:
                continue
            for left, low, right, high in wires.get((net, TOP_FEED_LAYER), []):
                centre = (left + right) / 2
                if abs(centre - x) > size / 2 or high - low < right - left:
                    continue
                offset = -size / 2 + FEED_STEP / 2
                while offset < size / 2:
                    if low + (right - left) <= y + offset <= high - (right - left):
                        points.append((TOP_FEED_LAYER, round(centre, 3), round(y + offset, 3)))
                    offset += FEED_STEP
        if not points:
            sys.exit(f"bump_map.py: no {TOP_FEED_LAYER} strap of {net} lies under a bump")
        sources[net] = points
    return sources


def write_sources(path, level, sources, note=""):
    with open(path, "w") as out:
        out.write(HEADER.format(level))
        if note:
            out.write(f"# {note}\n")
        out.write("[power.sources]\n")
        for net, points in sources.items():
            out.write(f"{net} = [\n")
            for layer, x, y in points:
                out.write(f'  ["{layer}", {x:g}, {y:g}],\n')
            out.write("]\n")
    print(f"bump_map.py: {path}: " + ", ".join(f"{len(points)} {net} points" for net, points in sources.items()))


def main():
    parser = argparse.ArgumentParser(description="Bump map of the die, and the feed points of each level's grid.")
    parser.add_argument("--out", default="build/power", help="folder of the bump map hand-off")
    parser.add_argument("--partition-odb", help="the partition's database with its grid")
    parser.add_argument("--top-odb", help="the top's database with its grid")
    parser.add_argument("--partition-sources", default="signoff/xbar_rowgroup_sources.toml")
    parser.add_argument("--top-sources", default="signoff/xbar_top_sources.toml")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(Path(args.out) / "bump_map.csv", "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["net", "x", "y", "size"])
        table.writerows(bumps())
    with open(Path(args.out) / "regions.csv", "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["region", "x", "y", "width", "height"])
        table.writerow(["die", 0, 0, round(DIE_WIDTH, 3), round(DIE_HEIGHT, 3)])
        for index in range(PARTITIONS):
            table.writerow([PARTITION_INSTANCE.format(index), *partition_origin(index), PARTITION_WIDTH, PARTITION_HEIGHT])
        table.writerow(["top", round(TOP_REGION_X, 3), 0, round(DIE_WIDTH - TOP_REGION_X, 3), DIE_HEIGHT])
    print(f"bump_map.py: die {DIE_WIDTH:g} x {DIE_HEIGHT:g} um, {len(bumps())} bumps")
    for region, net, count, west, east in ends():
        print(f"bump_map.py: {region:9} {net}: {count} columns, {west:g} um and {east:g} um from the ends to a bump edge")
    for index in range(PARTITIONS):
        pads = band_nets(index)
        print(f"bump_map.py: {PARTITION_INSTANCE.format(index)} band: " + " ".join(f"{pads[x]}@{x:g}" for x in sorted(pads)))

    # The bands differ only in which rail has the pad, but a strap can fall in or out of
    # a footprint by the few nm that the band offsets differ, so keep what all bands share
    if args.partition_odb:
        wires, _ = straps(args.partition_odb)
        bands = [partition_sources(wires, partition_origin(index)) for index in range(PARTITIONS)]
        common = {net: [point for point in bands[0][net] if all(point in band[net] for band in bands[1:])]
                  for net in bands[0]}
        for net, points in common.items():
            if not points:
                sys.exit(f"bump_map.py: the bands share no feed point of {net}")
            if any(len(band[net]) != len(points) for band in bands):
                print(f"bump_map.py: {net}: bands give " + ", ".join(str(len(band[net])) for band in bands)
                      + f" points, {len(points)} in common")
        write_sources(args.partition_sources, "partition", common,
                      "Both rails under every pad over the partition, the points that all four bands share")
    if args.top_odb:
        wires, instances = straps(args.top_odb)
        for index in range(PARTITIONS):
            name = PARTITION_INSTANCE.format(index)
            if name in instances and any(abs(a - b) > 0.001 for a, b in zip(instances[name][:2], partition_origin(index))):
                sys.exit(f"bump_map.py: {name} is at {instances[name][:2]} in the top, not at {partition_origin(index)}")
        write_sources(args.top_sources, "top", top_sources(wires))


if __name__ == "__main__":
    main()
