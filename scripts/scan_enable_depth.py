#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from check_floorplan import read_lefs, unescape

PORT = "scan_en"
# Buffers of the tree stage: scan_en_buffer_<level>_<index>, level 0 being the leaves, the port's buffer and the
# trunk from it to the root (scan_en_buffer_trunk_<index>)
TREE_BUFFER = re.compile(r"^scan_en_buffer_(port|trunk_\d+|(\d+)_\d+)$")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
TIES = ("TIELO",)


# ROUTED DEF
def read_def(path):
    masters = {}
    nets = {}
    section = None
    name = None
    head = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if name is not None:
                    nets[name] = connections(head)
                section = name = None
                continue
            text = line.strip()
            if section == "components":
                words = text.split()
                if len(words) >= 3 and words[0] == "-":
                    masters[unescape(words[1])] = words[2]
                continue
            if text.startswith("- "):
                if name is not None:
                    nets[name] = connections(head)
                name = unescape(text.split()[1])
                head = [text.split(" + ")[0].rstrip(";")]
                if " + " in text or text.endswith(";"):
                    nets[name] = connections(head)
                    name = None
            elif name is not None:
                if text.startswith(("+", "NEW", ";")):
                    nets[name] = connections(head)
                    name = None
                else:
                    head.append(text.split(" + ")[0].rstrip(";"))
                    if " + " in text or text.endswith(";"):
                        nets[name] = connections(head)
                        name = None
    return masters, nets


def connections(head):
    return [tuple(unescape(word) for word in pair.split())
            for pair in re.findall(r"\(\s*([^()]*?)\s*\)", " ".join(head))]


# PLANNED DEPTH
# The tree stage halves a group until it fits its limit, so the number of groups follows from the count alone.
def groups(count, limit):
    if count <= limit:
        return 1
    return groups(count // 2, limit) + groups(count - count // 2, limit)


def planned_levels(ends, leaf_size, fanout):
    count = groups(ends, leaf_size)
    levels = 1
    while count > 1:
        count = groups(count, fanout)
        levels += 1
    return levels


def tree_level(instance):
    match = TREE_BUFFER.match(instance)
    if not match:
        return None
    if match.group(1) == "port":
        return -1
    if match.group(1).startswith("trunk_"):
        return -2
    return int(match.group(2))


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def depth_text(depths):
    return ", ".join(f"{depth} x{count}" for depth, count in sorted(depths.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--leaf-size", type=int, required=True)
    parser.add_argument("--fanout", type=int, required=True)
    parser.add_argument("--known-chains", type=int, default=0)
    arguments = parser.parse_args()

    _, directions, _ = read_lefs(arguments.lef)
    masters, nets = read_def(arguments.def_file)
    failures = []

    # NET GRAPH
    output_net = {}
    port_net = None
    for net, pins in nets.items():
        for pin in pins:
            if len(pin) != 2:
                failures.append(f"net {net}: connection {' '.join(pin)} not understood")
            elif pin[0] == "PIN" and pin[1] == PORT:
                port_net = net
            elif pin[0] != "PIN" and directions.get(masters.get(pin[0]), {}).get(pin[1]) == "OUTPUT":
                output_net[pin[0]] = net
    if port_net is None:
        sys.exit(f"scan_enable_depth: no net on port {PORT} in {arguments.def_file}")

    def loads(net):
        found = []
        for instance, pin in nets[net]:
            if instance == "PIN":
                continue
            master = masters.get(instance)
            if master is None or pin not in directions.get(master, {}):
                failures.append(f"{instance}/{pin} on net {net}: master {master} or its pin is not in the LEFs")
                continue
            if directions[master][pin] != "OUTPUT":
                found.append((instance, pin, master))
        return found

    # TRACE FROM THE PORT
    # An end is any pin that is not the input of a buffer or an inverter, with the cells passed on the way.
    ends = []
    stack = [(port_net, ())]
    visited = set()
    while stack:
        net, path = stack.pop()
        for instance, pin, master in loads(net):
            if master.startswith(BUFFERS + INVERTERS) and instance in output_net:
                if instance in visited:
                    failures.append(f"{instance} is reached twice from {PORT}")
                    continue
                visited.add(instance)
                stack.append((output_net[instance], path + (instance,)))
            else:
                ends.append((instance, pin, master, path))

    tree = Counter(tree_level(instance) for instance in visited if tree_level(instance) is not None)
    if not tree.get(0):
        sys.exit(f"scan_enable_depth: no leaf buffer of the tree stage under {PORT}")
    levels = planned_levels(len(ends), arguments.leaf_size, arguments.fanout)
    trunk = tree.get(-2, 0)
    planned = levels + 1 + trunk
    built = " ".join(str(tree[level]) for level in sorted(tree, reverse=True) if level >= 0)
    print(f"{PORT}: {len(ends)} ends, {sum(1 for end in ends if end[1] == 'SE')} of them SE pins")
    print(f"planned tree: {levels} levels for {len(ends)} ends at {arguments.leaf_size} a leaf and "
          f"{arguments.fanout} a buffer, the port's buffer and {plural(trunk, 'trunk buffer')}, so {planned} cells "
          f"from the port to every end")
    print(f"built tree: buffers by level from the root {built}, port buffer {tree.get(-1, 0)}")
    if max(tree) + 1 != levels or tree.get(-1, 0) != 1:
        failures.append(f"the tree has {max(tree) + 1} levels and {tree.get(-1, 0)} port buffers, "
                        f"planned {levels} and 1")

    # CHAINS
    # A chain starts at the first cell under the tree that the tree stage did not build.
    chains = {}
    leaf_depths = {}
    for instance, pin, master, path in ends:
        leaf = next((cell for cell in reversed(path) if tree_level(cell) == 0), None)
        head = next((number for number, cell in enumerate(path) if tree_level(cell) is None), None)
        inverters = sum(1 for cell in path if masters[cell].startswith(INVERTERS))
        if pin == "SE":
            leaf_depths.setdefault(leaf, Counter())[len(path)] += 1
            if inverters % 2:
                failures.append(f"{instance}/SE takes {PORT} inverted through {inverters} inverters")
        if head is None:
            if pin == "SE" and len(path) > planned:
                failures.append(f"{instance}/SE is {len(path)} cells from the port on tree buffers alone")
            continue
        chain = chains.setdefault(path[head], {"driver": path[head - 1] if head else PORT, "cells": set(),
                                               "se": Counter(), "other": 0, "inverted": False})
        chain["cells"].update(path[head:])
        if pin == "SE":
            chain["se"][len(path)] += 1
            chain["inverted"] |= inverters > 0
        else:
            chain["other"] += 1

    offending = []
    for head, chain in sorted(chains.items()):
        cells = Counter("inverter" if masters[cell].startswith(INVERTERS) else "buffer" for cell in chain["cells"])
        what = (f"{head} ({masters[head]}) under {chain['driver']}: {plural(len(chain['cells']), 'cell')} "
                f"({plural(cells['inverter'], 'inverter')}, {plural(cells['buffer'], 'buffer')})")
        deep = [depth for depth in chain["se"] if depth > planned]
        if chain["inverted"] or deep:
            offending.append(head)
            depths = sorted(chain["se"])
            span = f"{depths[0]}" if depths[0] == depths[-1] else f"{depths[0]} to {depths[-1]}"
            print(f"chain {len(offending)}: {what}, {plural(sum(chain['se'].values()), 'SE pin')} at {span} "
                  f"cells from the port, {plural(chain['other'], 'other end')}")
        else:
            print(f"not a chain: {what}, {plural(sum(chain['se'].values()), 'SE pin')}, "
                  f"{plural(chain['other'], 'other end')}")

    # PER LEAF
    for leaf in sorted(leaf_depths, key=lambda name: (name is None, name and int(name.rsplit("_", 1)[1]))):
        depths = leaf_depths[leaf]
        print(f"leaf {leaf or '(none)'}: {sum(depths.values())} SE pins, cells from the port {depth_text(depths)}")

    # SE PINS OFF THE TREE
    reached = {instance for instance, pin, _, _ in ends if pin == "SE"}
    se_net = {pin[0]: net for net, pins in nets.items() for pin in pins if len(pin) == 2 and pin[1] == "SE"}
    tied = 0
    for instance, master in sorted(masters.items()):
        if "SE" not in directions.get(master, {}) or instance in reached:
            continue
        net = se_net.get(instance)
        if net is None:
            failures.append(f"{instance}/SE is not connected")
            continue
        drivers = [masters.get(other) for other, pin in nets[net]
                   if other != "PIN" and directions.get(masters.get(other), {}).get(pin) == "OUTPUT"]
        if drivers and all(driver.startswith(TIES) for driver in drivers):
            tied += 1
        else:
            failures.append(f"{instance}/SE is on net {net}, which {PORT} does not reach")
    print(f"SE pins tied low off the tree: {tied}")

    all_se = Counter()
    for depths in leaf_depths.values():
        all_se.update(depths)
    print(f"SE pins by cells from the port: {depth_text(all_se)}")

    if len(offending) != arguments.known_chains:
        failures.append(f"{plural(len(offending), 'chain')} under the tree, {arguments.known_chains} listed")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    if failures:
        print("scan_en depth check failed")
        sys.exit(1)
    print(f"scan_en depth check passed, {plural(len(offending), 'chain')} as listed")


if __name__ == "__main__":
    main()
