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
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("source")
    parser.add_argument("--instance", help="clock gate, for no-reset")
    parser.add_argument("--wire", help="wire with exactly one declaration that assigns it, for held-high")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    option = "instance" if arguments.change == "no-reset" else "wire"
    target = getattr(arguments, option)
    if not target:
        parser.error(f"{arguments.change} needs --{option}")

    text = open(arguments.source).read()
    if arguments.change == "no-reset":
        text = no_reset(text, target)
    else:
        text = held_high(text, target)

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


if __name__ == "__main__":
    main()
