#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$")
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}


class Netlist:
    def __init__(self, text):
        self.text = text
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        # Ports that the writer joins to a net of another name, as "assign scan_out[0] = net;"
        self.assigned = {}
        body = text[text.index(";") + 1:]
        offset = text.index(";") + 1
        for statement in body.split(";"):
            joined = ASSIGN.match(statement)
            if joined:
                self.assigned.setdefault(joined.group(2).strip(), []).append(joined.group(1).strip())
            match = INSTANCE.match(statement)
            start = offset
            offset += len(statement) + 1
            if not match or match.group(1) in ("input", "output", "wire", "module", "inout"):
                continue
            master, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.masters[name] = master
            self.pins[name] = pins
            self.spans[name] = (start, offset - 1)
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(net, []).append((name, pin))

    # Follows a net through buffers and inverters to the scan inputs and ports it reaches.
    def reach(self, net, inversions=0, path=()):
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for port in self.assigned.get(net, []):
            if re.fullmatch(r"scan_out\[\d+\]", port):
                found.append(("port", port, inversions))
        for name, pin in self.loads.get(net, []):
            master = self.masters[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif PASS_THROUGH.match(master) and pin == "A" and name not in path:
                output = self.pins[name].get("Y")
                if output:
                    step = 1 if INVERTING.match(master) else 0
                    found += self.reach(output, inversions + step, path + (name,))
        return found


def trace(netlist):
    chains = []
    problems = []
    for chain in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        seen = set()
        while True:
            targets = netlist.reach(net)
            if len(targets) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                problems.append(f"chain {chain}: {where} reaches {len(targets)} scan inputs or outputs")
                break
            kind, name, steps = targets[0]
            inversions += steps
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {name}")
                break
            if name in seen:
                problems.append(f"chain {chain} loops at {name}")
                break
            seen.add(name)
            flops.append(name)
            inversions += 1
            net = netlist.pins[name].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {name} has no QN net")
                break
        chains.append((flops, inversions % 2))
    return chains, problems


def stitched_lengths(path):
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def write_include(path, source, chains):
    with open(path, "w") as output:
        output.write(f"// Written by tests/scan/scan_chains.py from {source}\n")
        output.write(f"localparam integer LONGEST_CHAIN = {max(len(flops) for flops, _ in chains)};\n\n")
        output.write("function integer chain_length(input integer chain);\n  case (chain)\n")
        for chain, (flops, _) in enumerate(chains):
            output.write(f"    {chain}: chain_length = {len(flops)};\n")
        output.write("    default: chain_length = 0;\n  endcase\nendfunction\n\n")
        output.write("function chain_inverts(input integer chain);\n  case (chain)\n")
        for chain, (_, inverts) in enumerate(chains):
            output.write(f"    {chain}: chain_inverts = 1'b{inverts};\n")
        output.write("    default: chain_inverts = 1'b0;\n  endcase\nendfunction\n")


# Skips one flop of a chain: the next flop's SI takes the net that fed the skipped one, so the chain is one
# flop shorter and its parity flips. An alternating pattern alone cannot see this.
def bypass(netlist, chains, chain, position, path):
    flops = chains[chain][0]
    if not 0 <= position < len(flops) - 1:
        sys.exit(f"chain {chain} has no flop {position} with a successor")
    skipped, following = flops[position], flops[position + 1]
    feed = netlist.pins[skipped]["SI"]
    start, end = netlist.spans[following]
    statement = netlist.text[start:end]
    changed = re.sub(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda match: f".SI({feed})", statement, count=1)
    with open(path, "w") as output:
        output.write(netlist.text[:start] + changed + netlist.text[end:])
    print(f"bypassed {skipped} on chain {chain}: {following}/SI now on {feed.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--include", help="Verilog include with each chain's length and parity")
    parser.add_argument("--stitch-log", help="the stitching stage's log, whose chain lengths must match")
    parser.add_argument("--bypass", metavar="CHAIN:FLOP", help="write a copy with that flop skipped")
    parser.add_argument("--output", help="path of the copy")
    arguments = parser.parse_args()

    netlist = Netlist(open(arguments.netlist).read())
    chains, problems = trace(netlist)
    on_chains = sum(len(flops) for flops, _ in chains)
    # Spare flops stand outside the chains.
    scan_flops = sum(1 for name, master in netlist.masters.items()
                     if SCAN_FLOP.match(master) and not name.startswith("spare_"))

    if arguments.bypass:
        chain, position = (int(value) for value in arguments.bypass.split(":"))
        if problems or not arguments.output:
            sys.exit("the netlist's chains must trace cleanly, and --output must be given")
        bypass(netlist, chains, chain, position, arguments.output)
        return

    if on_chains != scan_flops:
        problems.append(f"{scan_flops - on_chains} of {scan_flops} scan flops are on no chain")
    if arguments.stitch_log:
        stitched = stitched_lengths(arguments.stitch_log)
        if len(stitched) != CHAINS:
            problems.append(f"the stitch log gives {len(stitched)} chains")
        for chain, (flops, _) in enumerate(chains):
            if chain in stitched and stitched[chain] != len(flops):
                problems.append(f"chain {chain}: {len(flops)} flops traced, {stitched[chain]} stitched")

    for chain, (flops, inverts) in enumerate(chains):
        print(f"chain {chain:2d}: {len(flops):4d} flops, {'inverting' if inverts else 'non-inverting'}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    if arguments.include:
        write_include(arguments.include, arguments.netlist, chains)
    print(f"{on_chains} scan flops traced on {CHAINS} chains")


if __name__ == "__main__":
    main()
