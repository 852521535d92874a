#!/usr/bin/env python3
import argparse
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

RAILS = ("VDD", "VSS")
MIN_STRAP_LENGTH = 1.0             # um; shorter supply shapes are the landing pads of via stacks

# SUPPLY SHAPES FROM THE DATABASE
DUMP_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
set out [open {tsv} w]
puts $out "@UNITS\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "@DIE\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach net [$block getNets] {{
  if {{[$net getSigType] ni {{POWER GROUND}}}} continue
  foreach wire [$net getSWires] {{ foreach box [$wire getWires] {{
    if {{![$box isVia]}} {{
      puts $out "WIRE\t[$net getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }} elseif {{[$box getBlockVia] ne "NULL"}} {{
      set via [$box getBlockVia]
      set rule [$via getViaParams]
      puts $out "VIA\t[$net getName]\t[$via getName]\t[[$rule getBottomLayer] getName]\t[[$rule getTopLayer] getName]\t[[$rule getCutLayer] getName]\t[$rule getXCutSize]\t[$rule getYCutSize]\t[$rule getXCutSpacing]\t[$rule getYCutSpacing]\t[$rule getNumCutRows]\t[$rule getNumCutCols]"
    }} else {{
      set via [$box getTechVia]
      puts $out "VIA\t[$net getName]\t[$via getName]\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]\t-\t-\t-\t-\t-\t-\t-"
    }}
  }} }}
}}
foreach port [$block getBTerms] {{
  if {{[[$port getNet] getSigType] ni {{POWER GROUND}}}} continue
  foreach pin [$port getBPins] {{ foreach box [$pin getBoxes] {{
    puts $out "PIN\t[$port getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
  }} }}
}}
close $out
"""


def fail(message):
    print(f"grid.py: FAIL: {message}")
    sys.exit(1)


def dump(odb, threads):
    if not Path(odb).is_file():
        fail(f"no database {odb}")
    with tempfile.TemporaryDirectory() as folder:
        tsv, script = Path(folder) / "grid.tsv", Path(folder) / "dump.tcl"
        script.write_text(DUMP_TCL.format(odb=Path(odb).resolve(), tsv=tsv))
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                             capture_output=True, text=True)
        if run.returncode != 0 or not tsv.is_file():
            fail(f"openroad could not read {odb}\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        return [line.split("\t") for line in tsv.read_text().splitlines()]


# STRAPS
def most_common(values):
    return Counter(values).most_common(1)[0][0] if values else None


def straps(wires, units):
    """One row per layer, net and strap width: direction, count, pitch and extent, in um."""
    groups = defaultdict(list)
    for net, layer, x0, y0, x1, y1 in wires:
        horizontal = (x1 - x0) >= (y1 - y0)
        width = (y1 - y0) if horizontal else (x1 - x0)
        if max(x1 - x0, y1 - y0) < MIN_STRAP_LENGTH * units:
            continue
        centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
        span = (x0, x1) if horizontal else (y0, y1)
        groups[(layer, horizontal, width, net)].append((centre, span))
    rows = []
    for (layer, horizontal, width, net), shapes in groups.items():
        centres = sorted({centre for centre, _ in shapes})
        steps = [round(b - a) for a, b in zip(centres, centres[1:])]
        pitch = most_common(steps)
        rows.append({
            "layer": layer, "direction": "horizontal" if horizontal else "vertical", "net": net,
            "width": width / units, "count": len(centres), "pieces": len(shapes),
            "pitch": pitch / units if pitch else None, "first": centres[0] / units,
            "from": min(span[0] for _, span in shapes) / units,
            "to": max(span[1] for _, span in shapes) / units,
        })
    return rows


def layer_order(name):
    digits = "".join(character for character in name if character.isdigit())
    return (int(digits) if digits else 99, name)


# REPORT
def report(name, lines):
    units = next((float(line[1]) for line in lines if line[0] == "@UNITS"), None)
    die = next((line[1:] for line in lines if line[0] == "@DIE"), None)
    if not units or not die:
        fail(f"{name}: the dump has no database units or die")
    wires = [(line[1], line[2], *map(int, line[3:7])) for line in lines if line[0] == "WIRE"]
    vias = [line[1:] for line in lines if line[0] == "VIA"]
    pins = [(line[1], line[2], *map(int, line[3:7])) for line in lines if line[0] == "PIN"]
    for net in RAILS:
        if not any(wire[0] == net for wire in wires):
            fail(f"{name}: no strap of {net}")
        if not any(pin[0] == net for pin in pins):
            fail(f"{name}: no supply pin of {net}")

    width, height = (int(die[2]) - int(die[0])) / units, (int(die[3]) - int(die[1])) / units
    text = [f"{name}: power grid, die {width:g} x {height:g} um, supply nets {' '.join(RAILS)}", ""]

    text.append("Straps (um): pitch between straps of one net, first strap's centre and the extent along the straps,")
    text.append("from the die origin; shapes under 1 um long are left out")
    text.append(f"{'layer':6} {'direction':11} {'net':4} {'width':>7} {'pitch':>7} {'share':>6} {'straps':>7} {'first':>9} {'from':>9} {'to':>9}")
    rows = sorted(straps(wires, units), key=lambda row: (layer_order(row["layer"]), -row["count"], row["net"]))
    for row in rows:
        pitch = f"{row['pitch']:7.3f}" if row["pitch"] else f"{'-':>7}"
        share = f"{100 * row['width'] / row['pitch']:5.1f}%" if row["pitch"] else f"{'-':>6}"
        text.append(f"{row['layer']:6} {row['direction']:11} {row['net']:4} {row['width']:7.3f} {pitch} {share} "
                    f"{row['count']:7d} {row['first']:9.3f} {row['from']:9.3f} {row['to']:9.3f}")
    text.append("")

    text.append("Via rules (cut size and spacing in um)")
    text.append(f"{'via':32} {'layers':8} {'cut':4} {'cut size':>13} {'spacing':>13} {'array':>6} {'count':>8}")
    counts = Counter(tuple(via[1:]) for via in vias)
    for (via, bottom, top, cut, size_x, size_y, space_x, space_y, rows_n, cols_n), count in sorted(
            counts.items(), key=lambda item: (layer_order(item[0][1]), item[0][0])):
        if size_x == "-":
            text.append(f"{via:32} {bottom + '-' + top:8} {'-':4} {'-':>13} {'-':>13} {'-':>6} {count:8d}")
            continue
        size = f"{int(size_x) / units:g} x {int(size_y) / units:g}"
        space = f"{int(space_x) / units:g} x {int(space_y) / units:g}"
        text.append(f"{via:32} {bottom + '-' + top:8} {cut:4} {size:>13} {space:>13} {rows_n + 'x' + cols_n:>6} {count:8d}")
    text.append("")

    text.append("Supply pins (um)")
    text.append(f"{'net':4} {'layer':6} {'shapes':>7} {'x from':>9} {'x to':>9} {'y from':>9} {'y to':>9}")
    groups = defaultdict(list)
    for net, layer, x0, y0, x1, y1 in pins:
        groups[(net, layer)].append((x0, y0, x1, y1))
    for (net, layer), boxes in sorted(groups.items()):
        text.append(f"{net:4} {layer:6} {len(boxes):7d} "
                    f"{min(box[0] for box in boxes) / units:9.3f} {max(box[2] for box in boxes) / units:9.3f} "
                    f"{min(box[1] for box in boxes) / units:9.3f} {max(box[3] for box in boxes) / units:9.3f}")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Power grid description of each level, read from its database.")
    parser.add_argument("--level", action="append", nargs=2, metavar=("NAME", "ODB"), required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sections = [report(name, dump(odb, args.threads)) for name, odb in args.level]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(sections))
    print(f"grid.py: {args.out}: " + ", ".join(name for name, _ in args.level))


if __name__ == "__main__":
    main()
