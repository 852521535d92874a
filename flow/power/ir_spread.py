#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

from ir_report import OHMS, SUPPLY_V  # noqa: E402

MODES = ("lumped", "spread")
RAILS = ("VDD", "VSS")
VT_TAGS = ("RVT", "LVT", "SLVT")
LIB_GROUPS = ("AO_{}_TT_nldm_211120.lib.gz", "INVBUF_{}_TT_nldm_220122.lib.gz", "OA_{}_TT_nldm_211120.lib.gz",
              "SEQ_{}_TT_nldm_220123.lib", "SIMPLE_{}_TT_nldm_211120.lib.gz")
FILLERS = ("FILLER", "TAP")
PARTITIONS = ("u_rowgroup0", "u_rowgroup1", "u_rowgroup2", "u_rowgroup3")
TOP_WEST_UM = 251.69
# A square of the partition's M8 strap width, one for each rail
SINK_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
{macros}END LIBRARY
"""
SINK_MACRO = """MACRO ir_sink_{net}
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.48 BY 0.48 ;
  PIN {net}
    DIRECTION INOUT ;
    USE {use} ;
    PORT
      LAYER M8 ;
        RECT 0 0 0.48 0.48 ;
    END
  END {net}
END ir_sink_{net}
"""
# The solver's own lines that mean a part of the grid or an instance was left out
UNCONNECTED = re.compile(r"\[(ERROR [A-Z]+-\d+|WARNING PSM-00(38|39|42))\]")


def fail(message):
    print(f"ir_spread.py: FAIL: {message}")
    sys.exit(1)


# INPUTS
def partition_mw(report):
    try:
        return float(json.loads(Path(report).read_text())["figures"]["power_mw"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"no power_mw figure in {report}: {error}")


def libraries(platform):
    paths = [Path(platform) / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt)}" for vt in VT_TAGS for group in LIB_GROUPS]
    for path in paths:
        if not path.is_file():
            fail(f"no Liberty file {path}")
    return " ".join(str(path) for path in paths)


def write_sources(bump_map, rail, path):
    with open(bump_map, newline="") as stream:
        rows = [row for row in csv.DictReader(stream) if row.get("net") == rail]
    if not rows:
        fail(f"{bump_map} has no pad of {rail}")
    volts = SUPPLY_V if rail == "VDD" else 0.0
    path.write_text("".join(f"{float(row['x'])},{float(row['y'])},{float(row['size'])},{volts}\n" for row in rows))
    return len(rows)


# SOLVE
def solve(args, power_mw, mode, rail, folder):
    folder.mkdir(parents=True, exist_ok=True)
    voltage = folder / f"{rail}.voltage.csv"
    voltage.unlink(missing_ok=True)
    sources = folder / f"{rail}.vsrc"
    write_sources(args.bump_map, rail, sources)
    sink_lef = folder / "sinks.lef"
    sink_lef.write_text(SINK_LEF.format(macros="".join(SINK_MACRO.format(net=net, use=use)
                                                        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")))))
    environment = dict(os.environ,
                       IR_SPREAD_LIBS=libraries(args.platform),
                       IR_SPREAD_ODB=str(Path(args.odb).resolve()),
                       IR_SPREAD_SDC=str(Path(args.sdc).resolve()),
                       IR_SPREAD_SPEF=str(Path(args.spef).resolve()),
                       IR_SPREAD_OHMS=" ".join(f"{layer} {ohms}" for layer, ohms in OHMS.items()),
                       IR_SPREAD_SUPPLY=str(SUPPLY_V),
                       IR_SPREAD_MACRO_MW=str(args.macro_mw),
                       IR_SPREAD_PARTITION_MW=str(power_mw),
                       IR_SPREAD_PITCH_UM=str(args.pitch_um),
                       IR_SPREAD_SINK_LEF=str(sink_lef.resolve()),
                       IR_SPREAD_MODE=mode,
                       IR_SPREAD_NET=rail,
                       IR_SPREAD_VSRC=str(sources.resolve()),
                       IR_SPREAD_VOLTAGE=str(voltage.resolve()))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(HERE / "ir_spread.tcl")],
                         env=environment, capture_output=True, text=True, cwd=folder)
    log = run.stdout + run.stderr
    (folder / f"{rail}.log").write_text(log)
    if run.returncode != 0:
        fail(f"openroad stopped on {mode} {rail}; see {folder / (rail + '.log')}\n{log[-1500:]}")
    bad = UNCONNECTED.findall(log)
    if bad:
        fail(f"the solver left part of {rail} out in {mode} ({len(bad)} lines); see {folder / (rail + '.log')}")
    if not voltage.is_file():
        fail(f"openroad wrote no {voltage}")
    return voltage


# READING A VOLTAGE FILE
def drops(path, rail):
    """Drop in mV, x and y of every instance node in an analyze_power_grid voltage file."""
    if not Path(path).is_file():
        fail(f"no voltage file {path}")
    found = {}
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream), start=2):
            try:
                volts, x, y = float(row["Voltage"]), float(row["X location"]), float(row["Y location"])
                instance = row["Instance"].replace("\\", "")
            except (KeyError, TypeError, ValueError, AttributeError):
                fail(f"{path} line {number} is not a voltage row: {row}")
            found[instance] = (1e3 * (SUPPLY_V - volts if rail == "VDD" else volts), x, y)
    if not found:
        fail(f"{path} has no voltage rows")
    return found


def rank(drop, instance):
    # Fillers share the rail node of the cells beside them, so on a tie name a working cell
    return round(drop, 4), not instance.startswith(FILLERS)


def worst(nodes, mode):
    """Worst drop of the top's cells, of the partitions' current nodes and of both, as (mV, instance, x, y)."""
    found = {}
    partition_rows = 0
    for instance, (drop, x, y) in nodes.items():
        partition = instance in PARTITIONS or instance.startswith("sink_u_rowgroup")
        partition_rows += partition
        groups = ["all", "partitions" if partition else "top cells"]
        if not partition and x >= TOP_WEST_UM:
            groups.append("top region")
        for group in groups:
            if group not in found or rank(drop, instance) > rank(*found[group][:2]):
                found[group] = (drop, instance, x, y)
    expected = len(PARTITIONS) if mode == "lumped" else 1000
    if partition_rows < expected:
        fail(f"{partition_rows} partition nodes in {mode}, expected at least {expected}")
    return found


def estimate(recorded, lumped, spread):
    """A recorded run's worst cell with the change that spreading makes at each cell added to it.

    The grid is linear, so the change does not depend on the cells' own power."""
    best = None
    for instance, (drop, x, y) in recorded.items():
        if instance in PARTITIONS:
            continue
        if instance not in lumped or instance not in spread:
            fail(f"{instance} of the recorded run is missing from this run")
        moved = drop + spread[instance][0] - lumped[instance][0]
        if best is None or rank(moved, instance) > rank(*best[:2]):
            best = (moved, instance, x, y)
    return best


# REPORT
def main():
    parser = argparse.ArgumentParser(description="The top's static drop with each partition's current at one node and spread over its M8 pins.")
    parser.add_argument("--odb", required=True, help="a copy of the top's routed database")
    parser.add_argument("--spef", required=True, help="the top's parasitics, for the cells' power")
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--bump-map", required=True, help="bump_map.csv of make bump-map")
    parser.add_argument("--partition-report", required=True, help="report.json of the partition's recorded run, for its power")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--macro-mw", type=float, default=2.5)
    parser.add_argument("--pitch-um", type=float, default=2.7)
    parser.add_argument("--recorded", help="a recorded run's ir folder, to carry the change over to its figures")
    parser.add_argument("--recorded-run", default="the recorded run")
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, help="the run's folder")
    args = parser.parse_args()

    power_mw = partition_mw(args.partition_report)
    for path in (args.odb, args.spef, args.sdc, args.bump_map):
        if not Path(path).is_file():
            fail(f"no file {path}")
    libraries(args.platform)
    with open(args.bump_map, newline="") as stream:
        nets = {row.get("net") for row in csv.DictReader(stream)}
    if not set(RAILS) <= nets:
        fail(f"{args.bump_map} has no pads of {', '.join(sorted(set(RAILS) - nets))}")
    for rail in RAILS if args.recorded else ():
        if not (Path(args.recorded) / f"{rail}.voltage.csv").is_file():
            fail(f"no voltage file {rail}.voltage.csv in {args.recorded}")

    lines = [f"Static drop of the top in {args.run}, {SUPPLY_V:g} V supply, partitions at {power_mw:.2f} mW each,",
             f"register files at {args.macro_mw:g} mW each, standard cells at STA's own activity", "",
             f"{'mode':7} {'rail':5} {'group':11} {'drop (mV)':>10}  worst instance and location (um)"]
    nodes = {}
    for mode in MODES:
        for rail in RAILS:
            nodes[mode, rail] = drops(solve(args, power_mw, mode, rail, Path(args.out) / mode), rail)
            for group, (drop, instance, x, y) in sorted(worst(nodes[mode, rail], mode).items()):
                lines.append(f"{mode:7} {rail:5} {group:11} {drop:10.2f}  {instance} ({x:g}, {y:g})")
    if args.recorded:
        lines += ["", f"{args.recorded_run} with the change from lumped to spread of {args.run} at each cell",
                  f"{'rail':5} {'recorded':>9} {'spread':>9}  worst instance and location (um)"]
        for rail in RAILS:
            recorded = drops(Path(args.recorded) / f"{rail}.voltage.csv", rail)
            moved, instance, x, y = estimate(recorded, nodes["lumped", rail], nodes["spread", rail])
            top = max(((drop, name) for name, (drop, _, _) in recorded.items()), key=lambda item: rank(*item))
            lines.append(f"{rail:5} {top[0]:9.2f} {moved:9.2f}  {instance} ({x:g}, {y:g})")
    text = "\n".join(lines) + "\n"
    (Path(args.out) / "ir_spread.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
