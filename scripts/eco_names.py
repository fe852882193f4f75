#!/usr/bin/env python3
import argparse
import re
import sys

# Gives each spare register of a metal-only ECO, in a copy of the netlist for the equivalence checker, the name of
# the register that it stands for, so that the checker pairs the two by name. Gates keep their names. With
# --break-join it renames nothing, and the copy's join gate takes its second input's net on its first, which drops
# the routed read path that the join keeps: the checker must then fail. A break of the new term alone would show
# only after 2^32 events, which no checker reaches.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--used", required=True, help="used-spare list of the ECO (spare master cluster role ...)")
    parser.add_argument("--break-join", action="store_true", help="move each join's A pin to its B net")
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    names = {}
    joins = {}
    for line in open(arguments.used):
        words = line.split()
        if words and not words[0].startswith("#") and words[1].startswith(("SDF", "DFF")):
            names[words[0]] = words[3]
        elif words and not words[0].startswith("#") and words[3] == "join":
            joins[words[0]] = dict(word.split("=", 1) for word in words[4:])
    text = open(arguments.netlist).read()
    if arguments.break_join:
        if not joins:
            print(f"FAIL: no join in {arguments.used}")
            return 1
        for spare, pins in sorted(joins.items()):
            pattern = re.compile(r"(\b%s\s*\((?:[^;]*?))\.A\(%s\)" % (re.escape(spare), re.escape(pins["A"])), re.S)
            text, count = pattern.subn(lambda m: m.group(1) + ".A(%s)" % pins["B"], text)
            if count != 1:
                print(f"FAIL: join {spare} with A on {pins['A']} appears {count} times in {arguments.netlist}")
                return 1
            print(f"eco names: join {spare} takes {pins['B']} on A in place of {pins['A']}")
    for spare, register in sorted(names.items()) if not arguments.break_join else []:
        pattern = re.compile(r"^(\s*\w+\s+)%s(\s*\()" % re.escape(spare), re.M)
        text, count = pattern.subn(lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
        if count != 1:
            print(f"FAIL: spare register {spare} appears {count} times as an instance in {arguments.netlist}")
            return 1
        print(f"eco names: {spare} stands for {register}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
