#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from break_gate import replace_connection

CHANGES = {
    "no-reset": "the gate's enable loses its rst term, so reset no longer clocks the registers behind it",
    "held-high": "the wire is tied high, so the enables that take it lose that condition",
    "row-strobe": "the strobe is inverted in the write enable of one conv1 row, as in the sign-off's c1_valid mutant",
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("--instance", help="clock gate, for no-reset")
    parser.add_argument("--wire", help="wire with exactly one declaration that assigns it, for held-high")
    parser.add_argument("--row", type=int, help="conv1 row, for row-strobe")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    option = {"no-reset": "instance", "held-high": "wire", "row-strobe": "row"}[arguments.change]
    target = getattr(arguments, option)
    if target is None:
        parser.error(f"{arguments.change} needs --{option}")

    text = open(arguments.source).read()
    if arguments.change == "no-reset":
        text = no_reset(text, target)
    elif arguments.change == "held-high":
        text = held_high(text, target)
    else:
        text = row_strobe(text, target)
        target = f"conv1 row {target}"

    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"{arguments.output}: {target} in {arguments.source}, {CHANGES[arguments.change]}")


def no_reset(text, instance):
    old = replace_connection(text, instance, "enable", "1'b0")[1]
    new, count = re.subn(r"^\s*rst\s*\|\|\s*", "", old)
    if count != 1 or not new:
        sys.exit(f"break_enable: the enable of {instance} ({old}) does not start with 'rst ||'")
    return replace_connection(text, instance, "enable", new)[0]


def held_high(text, wire):
    pattern = re.compile(r"(\bwire\s+" + re.escape(wire) + r"\s*=\s*)([^;]+);")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"break_enable: {len(matches)} declarations assign {wire}, expected exactly one")
    match = matches[0]
    if match.group(2).strip() == "1'b1":
        sys.exit(f"break_enable: {wire} is already tied high")
    return text[:match.start()] + match.group(1) + "1'b1;" + text[match.end():]


def row_strobe(text, row):
    old = "wire row_write = c1_valid && ({c1_cell_odd, c1_position} == ROW);"
    if text.count(old) != 1:
        sys.exit(f"break_enable: {text.count(old)} conv1 row write enables found, expected exactly one")
    new = f"wire row_write = ((ROW == 4'd{row}) ? !c1_valid : c1_valid) && ({{c1_cell_odd, c1_position}} == ROW);"
    return text.replace(old, new)


if __name__ == "__main__":
    main()
