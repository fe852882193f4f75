#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UNIT = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", re.M)


def kit_units(folder):
    # The kit ships its models for the regular threshold only; the behavioural views do not depend on it.
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    paths.append(os.path.join(folder, "empty.v"))
    primitives, modules = {}, {}
    for path in paths:
        if not os.path.exists(path):
            sys.exit(f"kit model {path} is missing")
        for match in UNIT.finditer(open(path).read()):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            table = primitives if kind == "primitive" else modules
            if name in table:
                if kind == "primitive" and " ".join(table[name].split()) != " ".join(text.split()):
                    sys.exit(f"kit primitive {name} has two different bodies")
                continue
            table[name] = text
    return primitives, modules


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="project models that stand in for kit cells")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "verilog", "stdcell"))
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    primitives, modules = kit_units(arguments.kit)
    own = defined_modules(arguments.models)
    used = set(INSTANCE.findall(open(arguments.netlist).read())) - own

    missing = []
    cells = []
    for master in sorted(used):
        base, flavour = re.match(r"(\w+)_ASAP7_75t_(L|SL)$", master).groups()
        kit_name = f"{base}_ASAP7_75t_R"
        if kit_name not in modules:
            missing.append(master)
            continue
        text = re.sub(rf"\b{kit_name}\b", master, modules[kit_name], count=1)
        cells.append(f"`celldefine\n{text}\n`endcelldefine\n")
    if missing:
        sys.exit("no kit model for " + " ".join(missing))

    with open(arguments.output, "w") as output:
        output.write("// Written by tests/four_state/kit_cells.py from the kit's models, renamed to the netlist's\n")
        output.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        output.write("\n".join(cells))
    print(f"{len(cells)} cell models for {arguments.netlist}")


if __name__ == "__main__":
    main()
