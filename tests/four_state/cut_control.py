#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CUT_NET = "four_state_cut"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True, help="output whose register loses its D input")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    for number, port in enumerate(arguments.port):
        text = cut(text, port, f"{CUT_NET}_{number}")
    with open(arguments.output, "w") as output:
        output.write(text)


def cut(text, port, cut_net):
    header_end = text.index(";") + 1
    drivers = {}
    offset = header_end
    for statement in text[header_end:].split(";"):
        match = INSTANCE.match(statement)
        start = offset
        offset += len(statement) + 1
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        for pin, net in CONNECTION.findall(match.group(3)):
            if pin in ("Y", "QN"):
                drivers[net.strip()] = (match.group(1), match.group(2).strip(), start, offset - 1)

    # Walk back from the port through buffers and inverters to the register.
    net = port
    while True:
        if net not in drivers:
            sys.exit(f"no cell drives {net}")
        master, name, start, end = drivers[net]
        statement = text[start:end]
        if master.startswith("SDFH"):
            break
        if not PASS_THROUGH.match(master):
            sys.exit(f"{port} is driven through {name} ({master}), not straight from a register")
        net = dict((pin, value.strip()) for pin, value in CONNECTION.findall(statement))["A"]

    # The register's D goes to a net that nothing drives, so it holds X through any reset.
    changed, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".D({cut_net})", statement, count=1)
    if count != 1:
        sys.exit(f"{name} has no D connection")
    print(f"{name} ({master}) drives {port}; its D input is now undriven")
    return text[:header_end] + f"\n wire {cut_net};" + text[header_end:start] + changed + text[end:]


if __name__ == "__main__":
    main()
