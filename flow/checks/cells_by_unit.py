#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<symbol>[()\[\]{},;:.#=~&|^+\-*/?!<>@])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "parameter", "localparam", "defparam",
                           "always", "initial", "generate", "function", "task"}

STANDARD_CELL = re.compile(r"^(.+?)(x[0-9p]+f?)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
TIE = re.compile(r"^TIE(HI|LO)")
BLOCKS = {"fakeregfile_128x64": "register files", "xbar_rowgroup": "partitions"}

# UNITS OF THE TOP
# Label, RTL module, instance names, expected instance count
UNITS = [
    ("Queue wrappers with BIST multiplexers", "xbar_sram",
     r"g_row\[\d\]\.g_link\[\d\]\.g_queue\[\d\]\.u_queue", 32),
    ("Link receivers", "xbar_link_receiver", r"g_row\[\d\]\.g_link\[\d\]\.u_link_receiver", 16),
    ("Output schedulers", "xbar_output_scheduler", r"g_output\[\d\]\.u_output_scheduler", 8),
    ("Egress ports", "xbar_egress", r"g_output\[\d\]\.u_egress", 8),
    ("Configuration unit", "xbar_config_unit", r"u_config_unit", 1),
    ("MBIST engine", "xbar_mbist", r"u_mbist", 1),
    ("TAP", "xbar_tap", r"u_tap", 1),
    ("Reset synchronizer", "xbar_reset_sync", r"u_reset_sync", 1),
    ("BIST synchronizers", "xbar_sync", r"u_bist_(control|status)_sync", 2),
]

# CELLS THAT THE FLOW ADDS
# Label, instance names. Tie cells are known by their master instead, because
# repair_tie_fanout names each after the cell that it drives.
ADDED = [
    ("Hold buffers", "hold", r"hold\d+"),
    ("Repair buffers", "place, wire, load_slew, rebuffer, split",
     r"(place|wire|load_slew|rebuffer|split)\d+"),
    ("Port buffers", "input, output", r"(input|output)\d+"),
    ("Clock tree buffers", "clkbuf_", r"clkbuf_\w+"),
    ("Clock tree dummy loads", "clkload", r"clkload\d+"),
    ("Partition clock trunk and port delay", "partition_clock_, top_clock_delay_",
     r"partition_clock_\w+|top_clock_delay_\d+"),
    ("Clock buffer copies for far sinks", "clock_reach_", r"clock_reach_\d+"),
    ("Scan port buffers", "scan_in_buffer_, scan_out_buffer_", r"scan_(in|out)_buffer_\d+"),
]
TIE_LABEL = "Tie cells"
COPY_LABEL = "Copies of synthesized cells"


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as stream:
                self.text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise NetlistError(f"{path}: cannot read: {error}")
        self.line_starts = [0] + [m.end() for m in re.finditer("\n", self.text)]
        self.modules = {}
        self.parse()
        if not self.modules:
            raise NetlistError(f"{path}: no module")

    def line(self, position):
        return bisect.bisect_right(self.line_starts, position)

    def fail(self, position, reason):
        number = self.line(position)
        source = self.text[self.line_starts[number - 1]:].split("\n", 1)[0].strip()
        raise NetlistError(f"{self.path}:{number}: {reason}: {source[:120]}")

    def tokens(self):
        position = 0
        length = len(self.text)
        while position < length:
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail(position, "cannot parse")
            kind = match.lastgroup
            if kind not in ("space", "comment", "attribute"):
                yield kind, match.group(), position
            position = match.end()

    def parse(self):
        statement = []
        module = None
        for token in self.tokens():
            kind, value, position = token
            if value == "endmodule" and kind == "name":
                if statement or module is None:
                    self.fail(position, "cannot parse")
                module = None
                continue
            statement.append(token)
            if value != ";":
                continue
            if module is None:
                module = self.module_header(statement)
            else:
                self.statement(module, statement)
            statement = []
        if statement or module is not None:
            self.fail(len(self.text) - 1, "netlist ends inside a statement or module")

    def module_header(self, statement):
        kind, value, position = statement[0]
        if value != "module" or len(statement) < 3 or statement[1][0] not in ("name", "escaped"):
            self.fail(position, "cannot parse")
        name = statement[1][1].lstrip("\\")
        if name in self.modules:
            self.fail(position, f"module {name} defined twice")
        self.modules[name] = []
        return name

    def statement(self, module, statement):
        kind, value, position = statement[0]
        if kind == "name" and value in DECLARATIONS:
            return
        if kind not in ("name", "escaped") or value in KEYWORDS or len(statement) < 5:
            self.fail(position, "cannot parse")
        index = 1
        if statement[index][1] == "#":
            index = self.skip_group(statement, index + 1)
        if statement[index][0] not in ("name", "escaped"):
            self.fail(position, "cannot parse")
        name = statement[index][1].lstrip("\\")
        index += 1
        if statement[index][1] == "[":
            index = self.skip_group(statement, index)
        if index >= len(statement):
            self.fail(position, "cannot parse")
        index = self.skip_group(statement, index)
        if index != len(statement) - 1:
            self.fail(position, "cannot parse")
        self.modules[module].append((value.lstrip("\\"), name, position))

    def skip_group(self, statement, index):
        opening = statement[index][1]
        closing = {"(": ")", "[": "]"}.get(opening)
        if closing is None:
            self.fail(statement[index][2], "cannot parse")
        depth = 0
        for at in range(index, len(statement)):
            value = statement[at][1]
            if value == opening:
                depth += 1
            elif value == closing:
                depth -= 1
                if depth == 0:
                    return at + 1
        self.fail(statement[index][2], "unbalanced brackets")

    def top(self):
        used = {master for cells in self.modules.values() for master, _, _ in cells}
        tops = [name for name in self.modules if name not in used and name not in BLOCKS]
        if len(tops) != 1:
            raise NetlistError(f"{self.path}: expected one top module, found {', '.join(tops) or 'none'}")
        return tops[0]

    def kind(self, master, position):
        if master in BLOCKS:
            return "block"
        if master in self.modules:
            return "module"
        if PHYSICAL.match(master):
            return "physical"
        if STANDARD_CELL.match(master):
            return "cell"
        self.fail(position, f"unknown master {master}")

    def flat_cells(self):
        top = self.top()
        cells = {}
        blocks = Counter()
        physical = Counter()
        for master, name, position in self.modules[top]:
            kind = self.kind(master, position)
            if kind == "module":
                self.fail(position, f"instance {name} of module {master} in a netlist that must be flat")
            if kind == "block":
                blocks[BLOCKS[master]] += 1
            elif kind == "physical":
                physical[master] += 1
            elif name in cells:
                self.fail(position, f"instance {name} appears twice")
            else:
                cells[name] = master
        return cells, blocks, physical


def function(master):
    return STANDARD_CELL.match(master).group(1)


def is_flop(master):
    return re.match(r"^(DFF|SDF|ASYNC_DFF)", master) is not None


# HIERARCHICAL SYNTHESIS
def subtree(netlist, module, memo):
    if module not in memo:
        total = Counter()
        for master, name, position in netlist.modules[module]:
            kind = netlist.kind(master, position)
            if kind == "module":
                total += subtree(netlist, master, memo)
            elif kind == "block":
                total[BLOCKS[master]] += 1
            elif kind == "cell":
                total["cells"] += 1
                total["flops"] += is_flop(master)
                total["buffers"] += function(master).startswith("BUF")
            else:
                netlist.fail(position, f"physical cell {master} in a synthesized netlist")
        memo[module] = total
    return memo[module]


def units(netlist):
    top = netlist.top()
    memo = {}
    rows = {label: [] for label, _, _, _ in UNITS}
    glue = Counter()
    blocks = Counter()
    for master, name, position in netlist.modules[top]:
        kind = netlist.kind(master, position)
        if kind == "cell":
            glue["cells"] += 1
            glue["flops"] += is_flop(master)
            glue["buffers"] += function(master).startswith("BUF")
            continue
        if kind == "block":
            blocks[BLOCKS[master]] += 1
            continue
        if kind != "module":
            netlist.fail(position, f"physical cell {master} in a synthesized netlist")
        for label, rtl_module, pattern, _ in UNITS:
            if re.fullmatch(pattern, name):
                if not master.startswith(rtl_module):
                    netlist.fail(position, f"instance {name} is of module {master}, not {rtl_module}")
                counts = subtree(netlist, master, memo)
                rows[label].append(counts)
                for block in BLOCKS.values():
                    blocks[block] += counts[block]
                break
        else:
            netlist.fail(position, f"instance {name} of module {master} belongs to no unit")
    for label, rtl_module, _, expected in UNITS:
        if len(rows[label]) != expected:
            raise NetlistError(f"{netlist.path}: {len(rows[label])} instances of {rtl_module}, "
                               f"expected {expected}; a unit was flattened or renamed")
    return rows, glue, blocks


# ROUTED NETLIST
def routed_kinds(synthesized, routed):
    kept = Counter()
    added = Counter()
    for name, master in routed.items():
        before = synthesized.get(name)
        if before is not None:
            if before == master:
                kept["unchanged"] += 1
            elif function(before).startswith("DFF") and function(master).startswith("SDF"):
                kept["swapped for scan flops"] += 1
            elif function(before) != function(master):
                kept["replaced by an equivalent cell"] += 1
            elif STANDARD_CELL.match(before).group(2) == STANDARD_CELL.match(master).group(2):
                kept["threshold voltage changed"] += 1
            elif function(master) == "ICG":
                kept["clock gates resized"] += 1
            else:
                kept["resized"] += 1
            continue
        for label, _, pattern in ADDED:
            if re.fullmatch(pattern, name):
                added[label] += 1
                break
        else:
            # Clock tree synthesis names its copy of a clock inverter after the original
            base = re.fullmatch(r"(.+)_\d+", name)
            original = synthesized.get(base.group(1)) if base else None
            if original is not None and function(original) == function(master):
                added[COPY_LABEL] += 1
            elif TIE.match(master):
                added[TIE_LABEL] += 1
            else:
                raise NetlistError(f"cell {name} ({master}) is neither in the synthesized netlist "
                                   f"nor named by a known flow step")
    removed = Counter()
    for name, master in synthesized.items():
        if name not in routed:
            kind = function(master)
            removed["buffers" if kind.startswith("BUF") else "tie cells" if TIE.match(kind) else "logic cells"] += 1
    return kept, added, removed


# TABLES
def number(value):
    return f"{value:,}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def flat_flops(synthesized):
    counts = Counter()
    for name, master in synthesized.items():
        if is_flop(master):
            unit = next((label for label, _, pattern, _ in UNITS if re.match(pattern + r"\.", name)), "glue")
            counts[unit] += 1
    return counts


def unit_table(rows, glue, synthesized):
    entries = [counts for label in rows for counts in rows[label]] + [glue]
    total = sum(counts["cells"] for counts in entries)
    flat = flat_flops(synthesized)
    body = []
    for label, rtl_module, _, _ in UNITS:
        cells = sum(counts["cells"] for counts in rows[label])
        each = sorted({counts["cells"] for counts in rows[label]})
        each = number(each[0]) if len(each) == 1 else f"{number(each[0])} to {number(each[-1])}"
        flops = sum(counts["flops"] for counts in rows[label])
        body.append([f"{label} (``{rtl_module}``)", len(rows[label]), each, number(cells), number(flops),
                     number(flat[label]), f"{100.0 * cells / total:.1f}%"])
    body.append(["Glue in ``xbar_top``", "", "", number(glue["cells"]), number(glue["flops"]),
                 number(flat["glue"]), f"{100.0 * glue['cells'] / total:.1f}%"])
    flops = sum(counts["flops"] for counts in entries)
    body.append(["Total", "", "", number(total), number(flops), number(sum(flat.values())), "100.0%"])

    buffers = sum(counts["buffers"] for counts in entries)
    flat_buffers = sum(1 for master in synthesized.values() if function(master).startswith("BUF"))
    difference = total - len(synthesized)
    parts = [(flops - sum(flat.values()), "flops"), (buffers - flat_buffers, "buffers"),
             (difference - flops + sum(flat.values()) - buffers + flat_buffers, "other cells")]
    comparison = (f"With the hierarchy kept the top has {number(total)} cells, {signed(difference)} "
                  f"({100.0 * difference / len(synthesized):+.1f}%) against the flat synthesis's "
                  f"{number(len(synthesized))}: " + ", ".join(f"{signed(count)} {label}" for count, label in parts)
                  + ".")
    header = ["Unit", "Instances", "Cells each", "Cells", "Flops", "Flops, flat", "Share"]
    return table(header, body), comparison, total


def signed(value):
    return f"{value:+,}"


def routed_table(kept, added, removed, synthesized_total, routed_total):
    body = [["Synthesized cells", "", number(synthesized_total)]]
    for label in ("buffers", "tie cells", "logic cells"):
        body.append([f"Removed: {label}", "", f"-{number(removed[label])}"])
    for label in ("unchanged", "resized", "clock gates resized", "threshold voltage changed",
                  "replaced by an equivalent cell", "swapped for scan flops"):
        body.append([f"Kept: {label}", "", number(kept[label])])
    for label, prefixes, _ in ADDED:
        body.append([f"Added: {label.lower()}", f"``{'``, ``'.join(prefixes.split(', '))}``",
                     number(added[label])])
    body.append([f"Added: {COPY_LABEL.lower()}", "the original's name and ``_N``", number(added[COPY_LABEL])])
    body.append([f"Added: {TIE_LABEL.lower()}", "``TIEHI``, ``TIELO`` masters", number(added[TIE_LABEL])])
    body.append(["Routed cells", "", number(routed_total)])
    return table(["Cells", "Instance names", "Count"], body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hierarchical", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        hierarchical = Netlist(args.hierarchical)
        rows, glue, hierarchical_blocks = units(hierarchical)
        synthesized, synthesized_blocks, synthesized_physical = Netlist(args.synthesized).flat_cells()
        routed, routed_blocks, physical = Netlist(args.routed).flat_cells()
        if synthesized_physical:
            raise NetlistError(f"{args.synthesized}: physical cells in a synthesized netlist")
        for path, blocks in ((args.synthesized, synthesized_blocks), (args.routed, routed_blocks)):
            if blocks != hierarchical_blocks:
                raise NetlistError(f"{path}: blocks {dict(blocks)} differ from the hierarchical "
                                   f"synthesis's {dict(hierarchical_blocks)}")
        kept, added, removed = routed_kinds(synthesized, routed)
    except NetlistError as error:
        sys.exit(f"cells_by_unit.py: {error}")

    units_text, comparison, hierarchical_total = unit_table(rows, glue, synthesized)
    routed_text = routed_table(kept, added, removed, len(synthesized), len(routed))
    blocks = ", ".join(f"{count} {label}" for label, count in sorted(hierarchical_blocks.items()))
    if physical:
        cells = ", ".join(f"{count} {master}" for master, count in sorted(physical.items()))
        physical_text = f"Physical cells in the routed netlist, not counted: {cells}."
    else:
        physical_text = "The routed netlist lists no tap, filler or decap cell."
    report = "\n".join([
        f".. Generated by flow/checks/cells_by_unit.py from {args.hierarchical},",
        f"   {args.synthesized} and {args.routed}",
        "",
        f"Standard cells only, without the {blocks}.",
        "",
        units_text,
        "",
        comparison,
        "",
        routed_text,
        "",
        physical_text,
        "",
    ])
    print(report, end="")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(report)
    print(f"cells_by_unit.py: {number(hierarchical_total)} cells with the hierarchy kept, "
          f"{number(len(synthesized))} flat, {number(len(routed))} routed", file=sys.stderr)


if __name__ == "__main__":
    main()
