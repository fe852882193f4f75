#!/usr/bin/env python3
import argparse
import gzip
import itertools
import math
import re
import subprocess
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_spares import SPARE, TIE, Layout, ParseError, read_lefs  # noqa: E402
from eco_patch import parse_function, read_liberty  # noqa: E402

PREFIX = "eco2_"                  # new nets
FLAVOUR = "_ASAP7_75t_L"          # every spare is LVT
CLOCK_PASS = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE = re.compile(r"^ICG")
EXHAUSTIVE_INPUTS = 16            # the mapped logic is compared with the patch's on every input pattern


class Failure(Exception):
    pass


# PATCH OF THE SYNTHESISED CHANGE
def read_patch(path):
    patch = {"cells": {}, "nets": [], "connect": [], "disconnect": [], "clock": [], "scan": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        if kind == "add_inst" and len(words) == 3:
            patch["cells"][words[1]] = words[2]
        elif kind == "add_net" and len(words) == 2:
            patch["nets"].append(words[1])
        elif kind == "connect" and len(words) == 4:
            patch["connect"].append(tuple(words[1:]))
        elif kind == "disconnect" and len(words) == 3:
            patch["disconnect"].append(tuple(words[1:]))
        elif kind in ("clock", "scan") and len(words) == 4:
            patch[kind].append(tuple(words[1:]))
        elif kind == "remove_inst":
            raise Failure(f"{path}:{number}: the patch removes {words[1]}, which a metal-only change can't")
        else:
            raise Failure(f"{path}:{number}: unreadable patch line: {line.strip()}")
    return patch


def base_master(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def verilog_expression(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b%d" % tree[1]
    if kind == "not":
        return "~(%s)" % verilog_expression(tree[1], names)
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(t, names) for t in tree[1]) + ")"


class Logic:
    """The patch's combinational cells as one block: inputs are nets of the routed netlist (and the new
    registers' outputs), outputs are nets that reach a pin outside the block."""

    def __init__(self, patch, cells):
        self.flops = {}
        self.gates = {}
        for name, master in patch["cells"].items():
            cell = cells.get(master)
            if cell is None:
                raise Failure(f"{name}: master {master} is in no Liberty file")
            if cell.kind == "comb":
                self.gates[name] = cell
            elif cell.kind == "seq":
                self.flops[name] = cell
            else:
                raise Failure(f"{name}: {master} is neither a gate nor a flop")
        self.pins = {}
        for inst, pin, net in patch["connect"]:
            self.pins[(inst, pin)] = net
        drivers = {}
        for name, cell in self.gates.items():
            for out in cell.outputs:
                net = self.pins.get((name, out))
                if net is None:
                    raise Failure(f"{name}: output {out} is on no net")
                drivers[net] = (name, out)
        self.drivers = drivers
        read = []
        for name, cell in sorted(self.gates.items()):
            for pin in cell.inputs:
                net = self.pins.get((name, pin))
                if net is None:
                    raise Failure(f"{name}: input {pin} is on no net")
                if net not in drivers and net not in read:
                    read.append(net)
        self.inputs = read
        self.outputs = sorted({net for (inst, pin), net in self.pins.items()
                               if net in drivers and inst not in self.gates})
        self.cells = cells

    def verilog(self, module, splits=None):
        """The block as assign statements. An output in splits = {net: (input, value)} leaves the block as
        h<k>, its function with that input held at the value; the join with the input is added after mapping."""
        splits = splits or {}
        ports = {net: "i%d" % k for k, net in enumerate(self.inputs)}
        outputs = {net: ("h%d" if net in splits else "o%d") % k for k, net in enumerate(self.outputs)}
        wires = {net: "w%d" % k for k, net in enumerate(sorted(self.drivers))}
        lines = ["module %s (" % module]
        lines.append(",\n".join(["  input  %s" % ports[n] for n in self.inputs]
                                + ["  output %s" % outputs[n] for n in self.outputs]))
        lines.append(");")
        copies = [("", None)] + [("f%d_" % k, splits[net]) for k, net in enumerate(self.outputs) if net in splits]
        for prefix, held in copies:
            for net, wire in sorted(wires.items(), key=lambda item: item[1]):
                lines.append("  wire %s%s;" % (prefix, wire))
            names = dict(ports)
            names.update({net: prefix + wire for net, wire in wires.items()})
            if held:
                names[held[0]] = "1'b%d" % held[1]
            for name, cell in sorted(self.gates.items()):
                for out in cell.outputs:
                    tree = parse_function(cell.functions[out])
                    pin_names = {pin: names[self.pins[(name, pin)]] for pin in cell.inputs}
                    lines.append("  assign %s = %s;  // %s" % (names[self.pins[(name, out)]],
                                                               verilog_expression(tree, pin_names), name))
        for k, net in enumerate(self.outputs):
            prefix = "f%d_" % k if net in splits else ""
            lines.append("  assign %s = %s%s;" % (outputs[net], prefix, wires[net]))
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def evaluate(self, values):
        known = dict(values)

        def value(net):
            if net in known:
                return known[net]
            name, out = self.drivers[net]
            cell = self.cells[self.gates[name].name]
            inputs = [value(self.pins[(name, pin)]) for pin in cell.inputs]
            known[net] = cell.sim[out](*inputs, 1) & 1
            return known[net]

        return [value(net) for net in self.outputs]


# SPARE LIBERTY
def liberty_cells(paths, wanted):
    """The text of each wanted cell group, and the header of the first file."""
    header = None
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        start = re.search(r"^\s*cell\s*\(", text, re.M)
        if header is None and start:
            header = text[:start.start()]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            depth = 0
            for position in range(match.end() - 1, len(text)):
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        found[name] = text[match.start():position + 1]
                        break
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Failure(f"no Liberty group for {', '.join(missing)}")
    return header, found


# MAPPED NETLIST
def read_mapped(path, module, cells):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//.*", " ", text)
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % module, text, re.S)
    if not body:
        raise Failure(f"{path}: no module {module}")
    gates = []
    assigns = []
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("input", "output", "wire") or statement.startswith("("):
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise Failure(f"{path}: unreadable statement: {statement}")
            assigns.append((match.group(1), match.group(2)))
            continue
        match = re.match(r"(\w+)\s+(\\?\S+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) not in cells:
            raise Failure(f"{path}: unreadable statement: {statement[:80]}")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^)\s]*)\s*\)", match.group(3)))
        gates.append({"name": match.group(2).lstrip("\\"), "master": match.group(1), "pins": pins})
    return gates, assigns


# PLACES
def centre(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin_places(layout, net):
    places = []
    for inst, pin in layout.nets.get(net, []):
        entry = layout.components.get(inst)
        if entry and entry["x"] is not None:
            places.append((entry["x"], entry["y"]))
    return places


def clock_leaves(layout, directions, port):
    """Nets that drive register clock pins from the free tree of the port: reached from it through buffers
    and inverters only, with no clock gate on the way."""
    driver = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            entry = layout.components.get(inst)
            if entry and directions.get(entry["master"], {}).get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, entry["master"])
    input_net = {}
    for (inst, pin), net in layout.pin_net.items():
        if pin == "A":
            input_net[inst] = net

    def free(net, seen=0):
        if ("PIN", port) in layout.nets.get(net, []):
            return True
        if net not in driver or seen > 64:
            return False
        inst, master = driver[net]
        if GATE.match(master) or not CLOCK_PASS.match(master):
            return False
        return free(input_net.get(inst), seen + 1)

    leaves = {}
    for net, connections in layout.nets.items():
        sinks = [inst for inst, pin in connections if pin == "CLK"
                 and layout.components.get(inst, {}).get("master", "").startswith(("SDF", "DFF"))]
        if sinks and net in driver and free(net):
            leaves[net] = {"driver": driver[net][0], "sinks": sinks}
    return leaves


def cluster_centres(spares):
    places = {}
    for name, master, x, y, orientation, cluster in spares:
        places.setdefault(cluster, []).append((float(x), float(y)))
    return {cluster: centre(points) for cluster, points in places.items()}


def map_block(arguments, block, spares, home, splits):
    """Maps the block onto the masters of the clusters nearest the change, taking one more cluster at a time,
    until the mapped gates fit into the free spares of those clusters."""
    centres = cluster_centres(spares)
    order = sorted(centres, key=lambda cluster: (distance(centres[cluster], home), cluster))
    flops = sum(1 for s in spares if s[1].startswith("SDF"))
    if flops < len(block.flops):
        raise Failure(f"{len(block.flops)} new registers, {flops} spare flops")
    with open(f"{arguments.work}/eco_logic.v", "w") as handle:
        handle.write(block.verilog("eco_logic", splits))
    for count in range(1, len(order) + 1):
        chosen = set(order[:count])
        stock = {}
        for name, master, x, y, orientation, cluster in spares:
            if cluster in chosen and not TIE.match(master) and not master.startswith(("SDF", "ICG")):
                stock[base_master(master)] = stock.get(base_master(master), 0) + 1
        header, groups = liberty_cells(arguments.liberty, {m + FLAVOUR for m in stock})
        library = f"{arguments.work}/spares_{count}.lib"
        with open(library, "w") as handle:
            handle.write(header.rstrip() + "\n")
            for name in sorted(groups):
                handle.write(groups[name] + "\n")
            handle.write("}\n")
        mapped = f"{arguments.work}/mapped_{count}.v"
        command = arguments.map_command.format(lib=library, out=mapped, verilog=f"{arguments.work}/eco_logic.v")
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(f"{arguments.work}/mapped_{count}.log", "w") as handle:
            handle.write(result.stdout)
        if result.returncode != 0:
            raise Failure(f"mapping onto {count} clusters failed, exit {result.returncode} "
                          f"({arguments.work}/mapped_{count}.log)")
        need = {}
        for line in open(mapped):
            match = re.match(r"\s*(\w+)_ASAP7_75t_\w+\s", line)
            if match:
                need[match.group(1)] = need.get(match.group(1), 0) + 1
        short = {m: n - stock.get(m, 0) for m, n in need.items() if n > stock.get(m, 0)}
        print(f"eco map: {count} nearest clusters ({' '.join(order[:count])}): "
              f"{sum(need.values())} gates {dict(sorted(need.items()))}"
              + (f", short of {dict(sorted(short.items()))}" if short else ", fits"))
        if not short:
            return mapped, order[:count]
    raise Failure("the mapped block fits into no set of clusters")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="patch of the synthesised change")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells, LVT first")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the start")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the start")
    parser.add_argument("--map-command", required=True,
                        help="maps {verilog} onto the cells of {lib} and writes {out}")
    parser.add_argument("--work", required=True, help="folder for the block, its libraries and mappings")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--out", required=True, help="connection patch on the spares")
    parser.add_argument("--used", required=True, help="list of the used spares with their connections")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        patch = read_patch(arguments.patch)
        block = Logic(patch, cells)
        spares = [line.split() for line in open(arguments.spares) if line.strip() and not line.startswith("#")]
        return assign_spares(arguments, cells, patch, block, spares)
    except (Failure, ParseError, OSError) as error:
        print(f"FAIL: {error}")
        return 1


def assign_spares(arguments, cells, patch, block, spares):
    directions = read_lefs(arguments.lef)
    layout = Layout(arguments.layout)

    def boundary_places(net):
        return pin_places(layout, net)

    # Home of the change: the pins of the nets it reads and drives
    points = []
    for net in block.inputs + block.outputs:
        if net in layout.nets:
            points += boundary_places(net)
    for inst, pin, net in patch["connect"]:
        if inst in layout.components:
            entry = layout.components[inst]
            points.append((entry["x"], entry["y"]))
    home = centre(points)
    if home is None:
        raise Failure("the change touches no placed cell")

    # An endpoint that the patch moves from its old net x to a block output o, where o = x | h or o = x & h, keeps
    # x on a last two-input gate beside it, and h is mapped with the rest. The old net is often the endpoint's
    # late path, and would else run through the block and back.
    moved = []
    for inst, pin in patch["disconnect"]:
        target = [net for i, p, net in patch["connect"] if (i, p) == (inst, pin)]
        if len(target) != 1:
            raise Failure(f"{inst}/{pin} is cut but not connected again")
        moved.append((inst, pin, target[0]))
    if len(block.inputs) > EXHAUSTIVE_INPUTS:
        raise Failure(f"{len(block.inputs)} inputs, too many to compare on every pattern")
    patterns = [dict(zip(block.inputs, bits)) for bits in itertools.product((0, 1), repeat=len(block.inputs))]
    values = [block.evaluate(pattern) for pattern in patterns]
    splits = {}
    joins = {}
    for inst, pin, target in moved:
        old = layout.pin_net.get((inst.replace("\\", ""), pin))
        if target not in block.outputs or old not in block.inputs:
            continue
        k = block.outputs.index(target)
        if all(v[k] for p, v in zip(patterns, values) if p[old]):
            splits[target], joins[target] = (old, 0), ("OR2x2", inst, pin)
        elif not any(v[k] for p, v in zip(patterns, values) if not p[old]):
            splits[target], joins[target] = (old, 1), ("AND2x2", inst, pin)

    mapped, clusters_near = map_block(arguments, block, spares, home, splits)
    gates, assigns = read_mapped(mapped, "eco_logic", cells)
    port_net = {"i%d" % k: net for k, net in enumerate(block.inputs)}
    for k, net in enumerate(block.outputs):
        port_net[("h%d" if net in splits else "o%d") % k] = PREFIX + "h%d" % k if net in splits else net
    for wire, source in assigns:
        if wire not in port_net or source not in port_net or not wire.startswith("h"):
            raise Failure(f"the mapped block joins {wire} to {source} by an assign statement")
        port_net[wire] = port_net[source]

    # Mapped block and its joins against the patch's gates, on every input pattern
    mapped_driver = {}
    for gate in gates:
        cell = cells[gate["master"]]
        for out in cell.outputs:
            mapped_driver[gate["pins"][out]] = (gate, out)

    def mapped_value(wire, values, known):
        if wire in known:
            return known[wire]
        if wire in port_net and port_net[wire] in block.inputs:
            return values[port_net[wire]]
        if wire in dict(assigns):
            return mapped_value(dict(assigns)[wire], values, known)
        gate, out = mapped_driver[wire]
        cell = cells[gate["master"]]
        inputs = [mapped_value(gate["pins"][pin], values, known) for pin in cell.inputs]
        known[wire] = cell.sim[out](*inputs, 1) & 1
        return known[wire]

    def output_value(k, net, values, known):
        if net not in splits:
            return mapped_value("o%d" % k, values, known)
        old, held = splits[net]
        inner = mapped_value("h%d" % k, values, known)
        return values[old] | inner if held == 0 else values[old] & inner

    for pattern, expected in zip(patterns, values):
        known = {}
        if [output_value(k, net, pattern, known) for k, net in enumerate(block.outputs)] != expected:
            raise Failure(f"the mapped block differs from the patch's gates at {pattern}")

    free = {}
    for name, master, x, y, orientation, cluster in spares:
        if TIE.match(master):
            continue
        free.setdefault(base_master(master), []).append((name, (float(x), float(y)), cluster))

    used = {}
    lines = []
    report = [f"home of the change: x {home[0]:.2f} um, y {home[1]:.2f} um"]

    def take(master, near, role, anywhere=False):
        pool = [item for item in free.get(base_master(master), [])
                if anywhere or master.startswith("SDF") or item[2] in clusters_near]
        if not pool:
            raise Failure(f"no spare {base_master(master)} left for {role}")
        pool.sort(key=lambda item: (distance(item[1], near), item[0]))
        name, place, cluster = pool[0]
        free[base_master(master)].remove(pool[0])
        used[name] = {"master": base_master(master) + FLAVOUR, "place": place, "cluster": cluster, "role": role,
                      "pins": {}}
        return name

    # Registers first, at the home
    renamed = {}
    for name, cell in sorted(block.flops.items()):
        renamed[name] = take(cell.name, home, name)

    # Net names: the patch's new nets and the mapped block's inner wires get names of this change
    patch_net = {net: PREFIX + "n%d" % k for k, net in enumerate(patch["nets"], 1)}
    created = list(patch_net.values())
    wire_net = dict(port_net)
    for gate in gates:
        for wire in gate["pins"].values():
            if wire not in wire_net:
                wire_net[wire] = PREFIX + "w%d" % (len(wire_net) - len(port_net) + 1)
                created.append(wire_net[wire])

    def real(net):
        return patch_net.get(net, net)

    def net_places(net):
        places = boundary_places(net)
        for name, spare in used.items():
            if net in spare["pins"].values():
                places.append(spare["place"])
        return places

    # Gates in order from the inputs, each at the spare nearest to the pins it joins
    for gate in gates:
        points = []
        for pin, wire in gate["pins"].items():
            points += net_places(real(wire_net[wire]))
        near = centre(points) or home
        spare = take(gate["master"], near, "logic")
        for pin, wire in sorted(gate["pins"].items()):
            used[spare]["pins"][pin] = real(wire_net[wire])

    # Joins of the split outputs, each at the spare nearest to its endpoint
    for k, net in enumerate(block.outputs):
        if net not in splits:
            continue
        master, inst, pin = joins[net]
        entry = layout.components[inst.replace("\\", "")]
        spare = take(master, (entry["x"], entry["y"]), "join", anywhere=True)
        used[spare]["pins"].update(A=splits[net][0], B=PREFIX + "h%d" % k, Y=real(net))
        created.append(PREFIX + "h%d" % k)
        report.append(f"{inst}/{pin} keeps {splits[net][0]} on a last {master} ({spare}) beside it")

    # New registers' pins, from the patch
    for inst, pin, net in patch["connect"]:
        if inst in renamed:
            used[renamed[inst]]["pins"][pin] = real(net)

    # Clock leaf of each new register: the free leaf of the clock port whose driver is nearest
    leaves = clock_leaves(layout, directions, arguments.clock_port)
    if not leaves:
        raise Failure(f"no leaf net of {arguments.clock_port} found")
    for inst, pin, net in patch["clock"]:
        if net != arguments.clock_port:
            raise Failure(f"{inst}/{pin} asks for clock {net}; only {arguments.clock_port} is served")
        spare = renamed[inst]
        place = used[spare]["place"]

        def leaf_cost(leaf):
            driver = layout.components[leaves[leaf]["driver"]]
            return (distance((driver["x"], driver["y"]), place), leaf)

        leaf = min(leaves, key=leaf_cost)
        used[spare]["pins"][pin] = leaf
        driver = layout.components[leaves[leaf]["driver"]]
        report.append(f"clock leaf of {spare}: {leaf}, driven by {leaves[leaf]['driver']} at x {driver['x']:.2f} "
                      f"y {driver['y']:.2f}, {len(leaves[leaf]['sinks'])} registers before the change")
    for inst, pin, net in patch["scan"]:
        report.append(f"{renamed[inst]}/{pin} stays tied: the register stays off the scan chains")

    # Existing pins that the patch moves to the block's outputs
    moved = []
    for inst, pin in patch["disconnect"]:
        target = [net for i, p, net in patch["connect"] if (i, p) == (inst, pin)]
        if len(target) != 1:
            raise Failure(f"{inst}/{pin} is cut but not connected again")
        moved.append((inst, pin, real(target[0])))

    # Connection patch: the spare's inputs leave their tie nets, its outputs take the new nets
    referenced = {net for spare in used.values() for net in spare["pins"].values()}
    referenced |= {net for inst, pin, net in moved}
    created = [net for net in created if net in referenced]
    for net in created:
        lines.append(f"add_net {net}")
    for name in sorted(used):
        spare = used[name]
        master = spare["master"]
        for pin in sorted(spare["pins"]):
            if directions[master][pin]["direction"] != "OUTPUT":
                lines.append(f"disconnect {name} {pin}")
            lines.append(f"connect {name} {pin} {spare['pins'][pin]}")
    for inst, pin, net in moved:
        lines.append(f"disconnect {inst} {pin}")
        lines.append(f"connect {inst} {pin} {net}")
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by scripts/eco_spares.py\n")
        handle.write("\n".join(lines) + "\n")

    with open(arguments.used, "w") as handle:
        handle.write("# Generated by scripts/eco_spares.py\n")
        handle.write("# spare master cluster role pin=net ...\n")
        for name in sorted(used):
            spare = used[name]
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(spare["pins"].items()))
            handle.write(f"{name} {spare['master']} {spare['cluster']} {spare['role']} {pins}\n")

    for name in sorted(used):
        spare = used[name]
        span = max([distance(spare["place"], p) for net in spare["pins"].values() for p in net_places(net)] or [0])
        report.append(f"{name:<20} {spare['master']:<22} {spare['cluster']:<10} x {spare['place'][0]:8.3f} "
                      f"y {spare['place'][1]:8.3f}  {spare['role']}, farthest pin {span:.1f} um")
    left = {}
    for master, pool in free.items():
        for name, place, cluster in pool:
            left.setdefault(cluster, []).append(master)
    clusters = sorted({spare["cluster"] for spare in used.values()})
    for cluster in clusters:
        report.append(f"left in {cluster}: {' '.join(sorted(left.get(cluster, [])))}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"eco spares: {len(used)} spares used in {len(clusters)} clusters, {len(created)} new nets, "
          f"{len(moved)} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
