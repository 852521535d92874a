#!/usr/bin/env python3
"""Copy a macro's Liberty view without the internal_power groups of its clock pins.

Sign-off counts a fixed power for each macro, so the placeholder clock-pin
energy of the kit's register file would be counted twice.
Usage: liberty_without_clock_power.py IN.lib OUT.lib
"""
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit(f"unbalanced group at offset {start}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    clock_pins = [m for m in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text)
                  if re.search(r"\bclock\s*:\s*true\s*;", text[m.end():group_end(text, m.start())])]
    if not clock_pins:
        raise SystemExit(f"{sys.argv[1]}: no clock pin found")

    removed = 0
    for pin in reversed(clock_pins):
        end = group_end(text, pin.start())
        body = text[pin.start():end]
        while True:
            power = re.search(r"\n[ \t]*internal_power\s*\(\s*\)\s*\{", body)
            if not power:
                break
            stop = group_end(body, power.start())
            body = body[:power.start()] + body[stop:]
            removed += 1
        text = text[:pin.start()] + body + text[end:]

    if removed == 0:
        raise SystemExit(f"{sys.argv[1]}: clock pins carry no internal_power group")
    with open(sys.argv[2], "w") as out:
        out.write(text)
    names = ", ".join(pin.group(1) for pin in clock_pins)
    print(f"{sys.argv[2]}: removed {removed} internal_power groups from {names}")


if __name__ == "__main__":
    main()
