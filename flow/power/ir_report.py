#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

SUPPLY_V = 0.70
SCALE = 1.25                       # the requirement's margin over the peak workload
LIMIT_PCT = 3.0                    # both levels together, per rail
RAILS = ("VDD", "VSS")
FILLERS = ("FILLER", "TAP")
# Sheet and cut resistances (ohm) that sign-off uses for ASAP7; the kit has none above M7
OHMS = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463, "M6": 0.380, "M7": 0.401,
        "M8": 0.401, "M9": 0.401, "V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8,
        "V6": 8.2, "V7": 8.2, "V8": 6.3}


def fail(message):
    print(f"ir_report.py: FAIL: {message}")
    sys.exit(1)


# READING A VOLTAGE FILE
def worst(path, rail):
    """(drop in V, instance, x, y) of the worst instance in an analyze_power_grid voltage file."""
    if not path.is_file():
        fail(f"no voltage file {path}")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    wanted = {"Instance", "X location", "Y location", "Voltage"}
    if not rows or not wanted <= set(rows[0]):
        fail(f"{path} has no rows with the columns {', '.join(sorted(wanted))}")
    found = None
    for number, row in enumerate(rows, start=2):
        try:
            volts, x, y = float(row["Voltage"]), float(row["X location"]), float(row["Y location"])
        except (TypeError, ValueError):
            fail(f"{path} line {number} is not a voltage row: {row}")
        drop = SUPPLY_V - volts if rail == "VDD" else volts
        if not -1e-6 <= drop < SUPPLY_V:
            fail(f"{path} line {number} gives {volts} V on {rail}, outside the supply")
        # Fillers share the rail node of the cells beside them, so on a tie name a working cell
        rank = (round(drop, 7), not row["Instance"].startswith(FILLERS))
        if found is None or rank > found[0]:
            found = (rank, (drop, row["Instance"], x, y))
    return found[1]


# SOLVING A GRID
SOLVE_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
dict for {{layer ohms}} {{{ohms}}} {{ [$tech findLayer $layer] setResistance $ohms }}
set_pdnsim_net_voltage -net VDD -voltage {volts}
set_pdnsim_net_voltage -net VSS -voltage 0
set total_area 0.0
foreach inst [$block getInsts] {{
  if {{[[$inst getMaster] getType] eq "CORE"}} {{
    set total_area [expr {{$total_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}}]
  }}
}}
set macros {{{macros}}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[dict exists $macros [$master getName]]}} {{
    set watts [expr {{[dict get $macros [$master getName]] * 1e-3}}]
  }} elseif {{[$master getType] eq "CORE"}} {{
    set watts [expr {{{cells_mw} * 1e-3 * [$master getWidth] * [$master getHeight] / $total_area}}]
  }} else {{
    continue
  }}
  psm::set_inst_power $inst [sta::cmd_scene] $watts
}}
set net [$block findNet {net}]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {{ foreach pin [$port getBPins] {{
  foreach box [$pin getBoxes] {{
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  }}
  odb::dbBPin_destroy $pin
}} }}
set port [lindex [$net getBTerms] 0]
if {{$port eq ""}} {{ set port [odb::dbBTerm_create $net ir_source] }}
set pin [odb::dbBPin_create $port]
foreach source {{{sources}}} {{
  lassign $source layer x0 y0 x1 y1
  odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}}
$pin setPlacementStatus FIRM
analyze_power_grid -net {net} -voltage_file {voltage}
"""

STRAPS_TCL = r"""
read_db {odb}
set out [open {tsv} w]
puts $out "UNITS [[ord::get_db_block] getDbUnitsPerMicron]"
set net [[ord::get_db_block] findNet {net}]
foreach wire [$net getSWires] {{ foreach box [$wire getWires] {{
  if {{[$box isVia]}} continue
  puts $out "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}} }}
close $out
"""


def openroad(script, folder, name):
    path = Path(folder) / f"{name}.tcl"
    path.write_text(script)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(path)],
                         capture_output=True, text=True)
    (Path(folder) / f"{name}.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"openroad stopped in {name}; see {folder}/{name}.log\n{(run.stdout + run.stderr)[-1500:]}")
    return run.stdout


def source_boxes(odb, net, points, folder):
    """Each feed point as a square of its strap's width on that strap, in database units."""
    tsv = Path(folder) / f"{net}.straps"
    openroad(STRAPS_TCL.format(odb=odb, tsv=tsv, net=net), folder, f"{net}_straps")
    lines = tsv.read_text().split("\n")
    units = int(lines[0].split()[1])
    straps = [(line.split()[0], *map(int, line.split()[1:])) for line in lines[1:] if line]
    boxes = []
    for layer, x, y in points:
        px, py = round(x * units), round(y * units)
        under = [box for box in straps if box[0] == layer and box[1] <= px <= box[3] and box[2] <= py <= box[4]]
        if not under:
            fail(f"the feed point {layer} ({x}, {y}) of {net} lies on no strap")
        _, left, low, right, high = under[0]
        width = min(right - left, high - low)
        x0 = min(max(px - width // 2, left), right - width)
        y0 = min(max(py - width // 2, low), high - width)
        boxes.append(f"{{{layer} {x0} {y0} {x0 + width} {y0 + width}}}")
    return boxes


def solve(odb, sources_toml, cells_mw, macros, folder):
    if not Path(odb).is_file():
        fail(f"no database {odb}")
    try:
        sources = tomllib.loads(Path(sources_toml).read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        fail(f"no [power.sources] in {sources_toml}: {error}")
    Path(folder).mkdir(parents=True, exist_ok=True)
    ohms = " ".join(f"{layer} {value}" for layer, value in OHMS.items())
    macro_list = " ".join(f"{name} {value}" for name, value in macros.items())
    for net in RAILS:
        if net not in sources:
            fail(f"{sources_toml} gives no feed points for {net}")
        boxes = source_boxes(Path(odb).resolve(), net, sources[net], folder)
        voltage = Path(folder).resolve() / f"{net}.voltage.csv"
        voltage.unlink(missing_ok=True)
        log = openroad(SOLVE_TCL.format(odb=Path(odb).resolve(), ohms=ohms, volts=SUPPLY_V, macros=macro_list,
                                        cells_mw=cells_mw, net=net, sources=" ".join(boxes), voltage=voltage),
                       folder, f"{net}_solve")
        if re.search(r"PSM-007[123]\]", log):
            fail(f"the solver found no node under the feed points of {net}")


# REPORT
NOTES = [
    "Register files count 2.5 mW per macro, the specification's figure at the peak workload, since they",
    "have no power model, and their Liberty view is the typical one at every corner. These figures are",
    "estimates. Memory BIST issues one macro operation every other cycle, no more than the workload's",
    "access rate, so it stays within the analysed power.",
]


def report(levels, out):
    lines = [f"Static IR drop at {SCALE:g} times the analysed power, {SUPPLY_V:g} V supply", ""]
    lines.append(f"{'level':10} {'rail':5} {'at 1.0 (mV)':>12} {'at ' + format(SCALE, 'g') + ' (mV)':>13} {'share':>7}  "
                 "worst instance and location (um, from the level's own origin)")
    total = {rail: 0.0 for rail in RAILS}
    for level, folder in levels:
        for rail in RAILS:
            drop, instance, x, y = worst(Path(folder) / f"{rail}.voltage.csv", rail)
            scaled = drop * SCALE
            total[rail] += scaled
            lines.append(f"{level:10} {rail:5} {drop * 1e3:12.2f} {scaled * 1e3:13.2f} {100 * scaled / SUPPLY_V:6.2f}%  "
                         f"{instance} ({x:g}, {y:g})")
    lines.append("")
    verdict = True
    for rail in RAILS:
        share = 100 * total[rail] / SUPPLY_V
        verdict &= share <= LIMIT_PCT
        lines.append(f"{rail}: {total[rail] * 1e3:.2f} mV over the levels, {share:.2f}% against {LIMIT_PCT:g}%")
    lines += [""] + NOTES + ["", "PASS" if verdict else "FAIL"]
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    print(text, end="")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both levels at 1.25 times the analysed power.")
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "FOLDER"), required=True,
                        help="a level and the folder of its VDD.voltage.csv and VSS.voltage.csv (sign-off's OUT/ir)")
    parser.add_argument("--solve", action="append", nargs=2, metavar=("ODB", "SOURCES"), default=[],
                        help="solve the level's grid first, from its database and its feed points, into FOLDER")
    parser.add_argument("--cells-mw", type=float, action="append", default=[],
                        help="with --solve: the power of the standard cells, spread by area")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="MASTER=MW",
                        help="with --solve: the power of each instance of a macro")
    parser.add_argument("--out", help="the report file")
    args = parser.parse_args()

    macros = {}
    for entry in args.macro_mw:
        name, _, value = entry.partition("=")
        try:
            macros[name] = float(value)
        except ValueError:
            fail(f"--macro-mw {entry} is not MASTER=MW")
    if args.solve and len(args.cells_mw) != len(args.solve):
        fail("give one --cells-mw for each --solve")
    for (odb, sources), cells_mw, (_, folder) in zip(args.solve, args.cells_mw, args.level):
        solve(odb, sources, cells_mw, macros, folder)
    sys.exit(0 if report(args.level, args.out) else 1)


if __name__ == "__main__":
    main()
