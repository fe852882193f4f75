#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODEL = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.S | re.M)
COUNT_FLOP = re.compile(r"u_regs\.event_count\[(\d+)\]\$_DFF_P_")
WIDTH = 32
# The kit's flop models take their next state from this net, the complement of the value they will hold.
NEXT_STATE = "int_fwire_d"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", required=True, help="cell models of the netlist")
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    flops = {}
    for master, name in INSTANCE.findall(open(arguments.netlist).read()):
        match = COUNT_FLOP.fullmatch(name.lstrip("\\"))
        if match:
            flops[int(match.group(1))] = (name.lstrip("\\"), master)
    if sorted(flops) != list(range(WIDTH)):
        sys.exit(f"EVENT_COUNT flops: found bits {sorted(flops)}, expected 0 to {WIDTH - 1}")

    models = {match.group(1): match.group(0) for match in MODEL.finditer(open(arguments.models).read())}
    for name, master in flops.values():
        if not re.search(rf"\b{NEXT_STATE}\b", models.get(master, "")):
            sys.exit(f"{name}: the model of {master} has no net {NEXT_STATE}")

    lines = [f"// Written by tests/count_wrap/count_flops.py from {arguments.netlist}", "",
             "  task force_count;", "    begin"]
    lines += [f"      force dut.\\{flops[bit][0]} .{NEXT_STATE} = ~count_start[{bit}];" for bit in range(WIDTH)]
    lines += ["    end", "  endtask", "", "  task release_count;", "    begin"]
    lines += [f"      release dut.\\{flops[bit][0]} .{NEXT_STATE};" for bit in range(WIDTH)]
    lines += ["    end", "  endtask", ""]
    with open(arguments.include, "w") as output:
        output.write("\n".join(lines))
    masters = sorted({master for _, master in flops.values()})
    print(f"{WIDTH} EVENT_COUNT flops ({', '.join(masters)}) in {arguments.netlist}")


if __name__ == "__main__":
    main()
