#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Icarus 13 takes a variable index only in the last dimension of a packed
# array (iverilog issue 521). A read such as head_words[fill_input[s]][s] is
# written here as a choice over the outer index, in a copy of the sources. An
# index with an unknown bit selects all X, as the language defines for the
# original select.

DECLARATION = re.compile(r"\blogic\s+((?:\[[^\]]+\]\s*)*)(\w+)")
RANGE = re.compile(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]")
IDENTIFIER = re.compile(r"\b[A-Za-z_]\w*\b")


def declarations(text):
    signals = set()
    outer = {}
    for match in DECLARATION.finditer(text):
        dimensions = RANGE.findall(match.group(1))
        name = match.group(2)
        signals.add(name)
        if len(dimensions) >= 2:
            high, low = (int(value) for value in dimensions[0])
            outer[name] = (min(high, low), max(high, low))
    return signals, outer


def bracket(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "[":
            depth += 1
        elif text[position] == "]":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f"unbalanced select at offset {start}")


def selects_after(text, position):
    # Every select that directly follows, as (first, end) pairs
    found = []
    while True:
        gap = position
        while gap < len(text) and text[gap] in " \t":
            gap += 1
        if gap >= len(text) or text[gap] != "[":
            return found
        end = bracket(text, gap)
        found.append((gap, end))
        position = end + 1


def is_lvalue(text, position):
    return re.match(r"\s*<?=(?!=)", text[position:]) is not None


def rewrite(text, signals, outer, notes, line):
    result = []
    position = 0
    name_pattern = re.compile(r"\b(" + "|".join(sorted(outer, key=len, reverse=True)) + r")\b") if outer else None
    while name_pattern:
        match = name_pattern.search(text, position)
        if not match:
            break
        selects = selects_after(text, match.end())
        if len(selects) < 2:
            result.append(text[position:match.end()])
            position = match.end()
            continue
        first_start, first_end = selects[0]
        index = text[first_start + 1:first_end]
        end = selects[-1][1] + 1
        if not set(IDENTIFIER.findall(index)) & signals or is_lvalue(text, end):
            result.append(text[position:match.end()])
            position = match.end()
            continue

        name = match.group(1)
        index = rewrite(index, signals, outer, notes, line)
        rest = rewrite(text[selects[1][0]:end], signals, outer, notes, line)
        low, high = outer[name]
        choice = "'x"
        for value in range(low, high + 1):
            choice = f"({index}) === {value} ? {name}[{value}]{rest} : {choice}"
        replacement = f"({choice})"
        notes.append((line, text[match.start():end], replacement))
        result.append(text[position:match.start()])
        result.append(replacement)
        position = end
    result.append(text[position:])
    return "".join(result)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("copy", type=Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    signals, outer = declarations(text)
    notes = []

    # Line by line, so each note carries its line
    lines = text.split("\n")
    for number, line in enumerate(lines):
        lines[number] = rewrite(line, signals, outer, notes, number + 1)
    arguments.copy.write_text("\n".join(lines))

    for line, before, after in notes:
        print(f"{arguments.source}:{line}: {before} -> {after}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
