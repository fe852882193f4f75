#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import statistics
import sys
from collections import defaultdict

# Hold repair names its buffers hold<N>; the tree stage names the delay cells that it puts on scan hops scan_delay_<N>.
HOLD = re.compile(r"^(hold|scan_delay_)\d+$")
BUFFER = re.compile(r"^(BUF|HB|INV)")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS",
            "NETS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES", "SLOTS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT"}
DISTANCE_BINS = (2, 5, 10, 20, 50)
RULE = ("A hold buffer is counted once in every class whose endpoints it feeds, so the class rows can add up to more",
        "than the hold buffers. The 'all' and 'each once' rows count every buffer once. Buffers and inverters are",
        "traced through, so an endpoint is the first pin of any other cell, or a port.")


class InputError(Exception):
    pass


# LEF
def read_lefs(paths):
    pins, classes = {}, {}
    for path in paths:
        macro = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    classes[macro] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = ["INPUT", "SIGNAL"]
                elif pin and words[0] == "DIRECTION":
                    pins[macro][pin][0] = words[1]
                elif pin and words[0] == "USE":
                    pins[macro][pin][1] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not pins:
        raise InputError("no MACRO in the LEFs")
    return pins, classes


# DEF
class Design:
    def __init__(self):
        self.cell = {}
        self.place = {}
        self.ports = {}
        self.nets = {}
        self.net_of = {}
        self.dbu = 1000
        self.counts = {}


def statements(handle, path, design):
    """Yield each statement of COMPONENTS, PINS and NETS with its first line number, and check the other lines."""
    number = 0
    section = None
    pending = []
    start = 0
    for line in handle:
        number += 1
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if section is None:
            words = text.split()
            if pending:
                pending.extend(words)
                if text.endswith(";"):
                    pending = []
                continue
            keyword = words[0]
            if keyword == "END" and len(words) == 2 and words[1] == "DESIGN":
                return
            if keyword in SECTIONS:
                section = keyword
                if len(words) > 1 and words[1].isdigit():
                    design.counts[keyword] = int(words[1])
                continue
            if keyword not in STATEMENTS:
                raise InputError(f"{path}:{number}: cannot parse: {text[:80]}")
            if keyword == "UNITS":
                design.dbu = int(words[3])
            if not text.endswith(";"):
                pending = words
            continue
        if text == f"END {section}":
            if pending:
                raise InputError(f"{path}:{number}: statement of line {start} not ended with ';'")
            section = None
            continue
        if section not in ("COMPONENTS", "PINS", "NETS"):
            continue
        if not pending:
            if not text.startswith("- "):
                raise InputError(f"{path}:{number}: cannot parse {section} line: {text[:80]}")
            start = number
        elif section == "NETS" and text[0] not in "+N(":
            raise InputError(f"{path}:{number}: cannot parse NETS line: {text[:80]}")
        pending.append(text)
        if text.endswith(";"):
            yield start, section, pending
            pending = []
    raise InputError(f"{path}: ends before END DESIGN (truncated?)")


def read_def(path):
    design = Design()
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    found = defaultdict(int)
    with handle:
        for number, section, lines in statements(handle, path, design):
            found[section] += 1
            if section == "NETS":
                read_net(lines, design, path, number)
            elif section == "COMPONENTS":
                words = " ".join(lines).split()
                if len(words) < 4:
                    raise InputError(f"{path}:{number}: cannot parse component")
                name, cell = words[1], words[2]
                design.cell[name] = cell
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                        design.place[name] = (int(words[index + 2]), int(words[index + 3]))
                        break
            else:
                words = " ".join(lines).split()
                direction = "INPUT"
                for index, word in enumerate(words):
                    if word == "DIRECTION":
                        direction = words[index + 1]
                design.ports[words[1]] = direction
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section in design.counts and design.counts[section] != found[section]:
            raise InputError(f"{path}: {section} declares {design.counts[section]} and holds {found[section]}")
    if not design.cell:
        raise InputError(f"{path}: no components read")
    return design


def read_net(lines, design, path, number):
    words = []
    for line in lines:
        line_words = line.split()
        if "+" in line_words:
            words.extend(line_words[:line_words.index("+")])
            break
        words.extend(line_words)
    if words[-1] == ";":
        words.pop()
    name = words[1]
    pins = []
    for index in range(2, len(words), 4):
        if index + 3 >= len(words) or words[index] != "(" or words[index + 3] != ")":
            raise InputError(f"{path}:{number}: cannot parse connections of net {name}")
        pin = (words[index + 1], words[index + 2])
        pins.append(pin)
        design.net_of[pin] = name
    design.nets[name] = pins


# CONNECTIVITY
class Netlist:
    def __init__(self, design, pins, classes):
        self.design = design
        self.pins = pins
        self.classes = classes
        self.driver = {}
        self.sinks = {}
        missing = set()
        for net, connections in design.nets.items():
            sinks = []
            for inst, pin in connections:
                if inst == "PIN":
                    output = design.ports.get(pin) == "INPUT"
                else:
                    cell = design.cell.get(inst)
                    if cell is None:
                        raise InputError(f"net {net} names {inst}, which is no component")
                    direction = pins.get(cell, {}).get(pin)
                    if direction is None:
                        missing.add(f"{cell}/{pin}")
                        continue
                    output = direction[0] == "OUTPUT"
                if output:
                    self.driver[net] = (inst, pin)
                else:
                    sinks.append((inst, pin))
            self.sinks[net] = sinks
        if missing:
            raise InputError(f"no LEF pin for {', '.join(sorted(missing)[:5])}"
                             + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
        self.buffer_pins = {}
        for cell, cell_pins in pins.items():
            if BUFFER.match(cell):
                inputs = [pin for pin, (direction, use) in cell_pins.items()
                          if direction == "INPUT" and use == "SIGNAL"]
                outputs = [pin for pin, (direction, use) in cell_pins.items() if direction == "OUTPUT"]
                if len(inputs) == 1 and len(outputs) == 1:
                    self.buffer_pins[cell] = (inputs[0], outputs[0])

    def is_buffer(self, inst):
        return inst != "PIN" and self.design.cell[inst] in self.buffer_pins

    def fanout(self, inst):
        """Endpoints behind a buffer, through any further buffers."""
        endpoints = []
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            output = self.buffer_pins[self.design.cell[current]][1]
            net = self.design.net_of.get((current, output))
            for sink in self.sinks.get(net, ()):
                if self.is_buffer(sink[0]):
                    stack.append(sink[0])
                else:
                    endpoints.append(sink)
        return endpoints

    def source(self, pin):
        """Launching driver of an input pin, through buffers, and the hold buffers passed on the way."""
        holds = 0
        seen = set()
        net = self.design.net_of.get(pin)
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or not self.is_buffer(driver[0]) or driver[0] in seen:
                return driver, holds
            seen.add(driver[0])
            holds += bool(HOLD.match(driver[0]))
            net = self.design.net_of.get((driver[0], self.buffer_pins[self.design.cell[driver[0]]][0]))
        return None, holds

    def clock_net(self, inst):
        for pin, (direction, use) in self.pins[self.design.cell[inst]].items():
            if use == "CLOCK" and direction == "INPUT":
                return self.design.net_of.get((inst, pin))
        return None

    def is_sequential(self, inst):
        cell = self.design.cell[inst]
        return bool(FLOP.match(cell) or CLOCK_GATE.match(cell)) or self.is_macro(inst)

    def is_macro(self, inst):
        return inst != "PIN" and self.classes.get(self.design.cell[inst]) == "BLOCK"


def unescape(name):
    return name.replace("\\", "")


def unit_of(inst):
    if inst == "PIN":
        return "ports"
    head = unescape(inst).split(".")[0]
    return head if head.startswith("u_") else "unnamed"


# CLASSES
def classify(netlist, source, sink, by_unit):
    inst, pin = sink
    cell = None if inst == "PIN" else netlist.design.cell[inst]
    if netlist.is_macro(inst):
        return ("SRAM inputs", f"{unescape(inst)} {pin.split('[')[0]}")
    if source and source[0] == "PIN" and source[1].startswith("scan_en"):
        return ("scan enable", "scan_en tree")
    if cell and SCAN_FLOP.match(cell) and pin == "SI":
        if source and source[0] == "PIN" and source[1].startswith("scan_in"):
            return ("scan", "scan_in to first flop")
        if source and source[0] != "PIN" and FLOP.match(netlist.design.cell[source[0]]):
            if netlist.clock_net(source[0]) == netlist.clock_net(inst):
                return ("scan", "hop on one clock leaf")
            return ("scan", "hop across leaves")
        return ("scan", "SI from other source")
    if inst == "PIN" and pin.startswith("scan_out"):
        return ("scan", "chain tail to scan_out")
    if cell and FLOP.match(cell) and pin == "D":
        kind = "flop D"
    elif cell and CLOCK_GATE.match(cell) and pin == "ENA":
        kind = "clock gate ENA"
    elif inst == "PIN":
        kind = "output port"
    elif not netlist.is_sequential(inst):
        kind = "logic input"
    else:
        kind = "other"
    return ("functional", f"{kind}, {unit_of(inst)}" if by_unit else kind)


def census(netlist, by_unit):
    holds = sorted((inst for inst in netlist.design.cell if HOLD.match(inst)), key=lambda name: (name[0], int(re.sub(r"\D", "", name))))
    buffers = defaultdict(set)
    endpoints = defaultdict(set)
    unserved = []
    for hold in holds:
        if not netlist.is_buffer(hold):
            raise InputError(f"{hold} is a {netlist.design.cell[hold]}, not a buffer")
        input_pin = netlist.buffer_pins[netlist.design.cell[hold]][0]
        source, _ = netlist.source((hold, input_pin))
        sinks = netlist.fanout(hold)
        if not sinks:
            unserved.append(hold)
        for sink in sinks:
            key = classify(netlist, source, sink, by_unit)
            buffers[key].add(hold)
            endpoints[key].add(sink)
    return holds, buffers, endpoints, unserved


def rows_of(holds, buffers, endpoints, unserved, by_unit):
    listed = {
        "scan": ["hop on one clock leaf", "hop across leaves", "scan_in to first flop", "chain tail to scan_out"],
        "scan enable": ["scan_en tree"],
        "functional": [] if by_unit else ["flop D", "clock gate ENA", "logic input", "output port"],
    }
    rows = []
    for group in ("SRAM inputs", "scan", "scan enable", "functional"):
        names = listed.get(group, [])
        names = names + sorted(key[1] for key in buffers if key[0] == group and key[1] not in names)
        keys = [(group, name) for name in names]
        for key in keys:
            rows.append((group, key[1], len(buffers[key]), len(endpoints[key])))
        if len(keys) > 1:
            group_buffers = set().union(*(buffers[key] for key in keys))
            group_endpoints = set().union(*(endpoints[key] for key in keys))
            rows.append((group, "all, each buffer once", len(group_buffers), len(group_endpoints)))
    if unserved:
        rows.append(("none", "feeds no endpoint", len(unserved), 0))
    classes_of = defaultdict(int)
    for key, members in buffers.items():
        for hold in members:
            classes_of[hold] += 1
    all_endpoints = set().union(*endpoints.values()) if endpoints else set()
    rows.append(("total", "class rows added", sum(classes_of.values()) + len(unserved), len(all_endpoints)))
    rows.append(("total", "buffers in more than one class", sum(count > 1 for count in classes_of.values()), 0))
    rows.append(("total", "hold buffers, each once", len(holds), len(all_endpoints)))
    return rows


def per_endpoint(buffer_count, endpoint_count):
    return f"{buffer_count / endpoint_count:.2f}" if endpoint_count else "-"


def print_table(rows, stream):
    print(f"{'group':<12} {'class':<44} {'buffers':>8} {'endpoints':>10} {'per endpoint':>13}", file=stream)
    for group, name, buffer_count, endpoint_count in rows:
        if group == "total" and name == "class rows added":
            print("-" * 91, file=stream)
        if name == "buffers in more than one class":
            print(f"{group:<12} {name:<44} {buffer_count:>8}", file=stream)
            continue
        print(f"{group:<12} {name:<44} {buffer_count:>8} {endpoint_count:>10} "
              f"{per_endpoint(buffer_count, endpoint_count):>13}", file=stream)
    print("\n".join(RULE), file=stream)


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "class", "buffers", "endpoints", "buffers_per_endpoint"])
        for group, name, buffer_count, endpoint_count in rows:
            writer.writerow([group, name, buffer_count, endpoint_count, per_endpoint(buffer_count, endpoint_count)])


# CAUSES
def distance(netlist, first, second):
    a = netlist.design.place.get(first)
    b = netlist.design.place.get(second)
    if a is None or b is None:
        return None
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / netlist.design.dbu


def scan_hops(netlist):
    hops = []
    for inst, cell in netlist.design.cell.items():
        if not SCAN_FLOP.match(cell):
            continue
        source, holds = netlist.source((inst, "SI"))
        if source is None or source[0] == "PIN" or not FLOP.match(netlist.design.cell[source[0]]):
            continue
        same_leaf = netlist.clock_net(source[0]) == netlist.clock_net(inst)
        hops.append((same_leaf, distance(netlist, source[0], inst), holds))
    return hops


def describe(values):
    if not values:
        return "-"
    return f"{min(values):.1f} / {statistics.median(values):.1f} / {max(values):.1f}"


def print_causes(netlist, stream):
    hops = scan_hops(netlist)
    leaves = {netlist.clock_net(inst) for inst, cell in netlist.design.cell.items() if FLOP.match(cell)}
    print(f"\nScan hops QN to SI, every hop of the layout ({len(leaves)} clock leaf nets at the flops)", file=stream)
    print("Distance is from the launching to the capturing flop, Manhattan, in um.", file=stream)
    print(f"{'hop':<16} {'hops':>6} {'buffered':>9} {'hold buffers':>13} {'per hop':>8} "
          f"{'distance min / median / max':>30} {'buffered hops':>24}", file=stream)
    for label, same in (("one clock leaf", True), ("across leaves", False)):
        chosen = [hop for hop in hops if hop[0] == same]
        buffered = [hop for hop in chosen if hop[2]]
        count = sum(hop[2] for hop in chosen)
        print(f"{label:<16} {len(chosen):>6} {len(buffered):>9} {count:>13} {per_endpoint(count, len(chosen)):>8} "
              f"{describe([hop[1] for hop in chosen if hop[1] is not None]):>30} "
              f"{describe([hop[1] for hop in buffered if hop[1] is not None]):>24}", file=stream)

    print("\nScan hops by distance", file=stream)
    print(f"{'distance um':<14} {'hops':>6} {'across leaves':>14} {'buffered':>9} {'hold buffers':>13} "
          f"{'per hop':>8}", file=stream)
    edges = (0,) + DISTANCE_BINS + (float("inf"),)
    for low, high in zip(edges, edges[1:]):
        chosen = [hop for hop in hops if hop[1] is not None and low <= hop[1] < high]
        label = f"{low}-{high}" if high != float("inf") else f"{low}+"
        count = sum(hop[2] for hop in chosen)
        print(f"{label:<14} {len(chosen):>6} {sum(not hop[0] for hop in chosen):>14} "
              f"{sum(bool(hop[2]) for hop in chosen):>9} {count:>13} {per_endpoint(count, len(chosen)):>8}",
              file=stream)

    print("\nFlop D pins with hold buffers, by launching cell", file=stream)
    print(f"{'launch':<28} {'pins':>6} {'hold buffers':>13}", file=stream)
    launches = defaultdict(lambda: [0, 0])
    for inst, cell in netlist.design.cell.items():
        if not FLOP.match(cell):
            continue
        source, holds = netlist.source((inst, "D"))
        if not holds:
            continue
        if source is None:
            label = "undriven"
        elif source[0] == "PIN":
            label = "input port"
        elif FLOP.match(netlist.design.cell[source[0]]):
            same_leaf = netlist.clock_net(source[0]) == netlist.clock_net(inst)
            label = "flop on one clock leaf" if same_leaf else "flop on another leaf"
        else:
            label = "logic"
        launches[label][0] += 1
        launches[label][1] += holds
    for label in ("flop on one clock leaf", "flop on another leaf", "logic", "input port", "undriven"):
        if label in launches:
            print(f"{label:<28} {launches[label][0]:>6} {launches[label][1]:>13}", file=stream)

    print("\nSRAM input pins: hold buffers per pin (min / mean / max) and launching cells", file=stream)
    print(f"{'macro and pin group':<44} {'pins':>5} {'buffered':>9} {'min':>4} {'mean':>6} {'max':>4} "
          f"{'launched by flop':>17}", file=stream)
    groups = defaultdict(list)
    for net, sinks in netlist.sinks.items():
        for inst, pin in sinks:
            if netlist.is_macro(inst):
                groups[(unescape(inst), pin.split("[")[0])].append((inst, pin))
    for (macro, group), macro_pins in sorted(groups.items()):
        counts, flops = [], 0
        for pin in macro_pins:
            source, holds = netlist.source(pin)
            counts.append(holds)
            flops += bool(source and source[0] != "PIN" and FLOP.match(netlist.design.cell[source[0]]))
        print(f"{macro + ' ' + group:<44} {len(counts):>5} {sum(1 for value in counts if value):>9} "
              f"{min(counts):>4} {statistics.mean(counts):>6.2f} {max(counts):>4} {flops:>17}", file=stream)


def md5_of(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers of a routed DEF by the endpoints they serve.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--csv", metavar="PATH", help="also write the table as CSV to PATH")
    parser.add_argument("--max", type=int, metavar="N", help="fail if there are more than N hold buffers")
    parser.add_argument("--by-unit", action="store_true", help="split functional classes by top-level unit")
    parser.add_argument("--causes", action="store_true", help="add scan hop distances and SRAM pin counts")
    args = parser.parse_args()

    try:
        pins, classes = read_lefs(args.lef)
        design = read_def(args.def_file)
        netlist = Netlist(design, pins, classes)
        holds, buffers, endpoints, unserved = census(netlist, args.by_unit)
    except InputError as error:
        print(f"FAIL: {error}")
        return 1

    print(f"Hold buffers (instances hold<N> and scan_delay_<N>) in {args.def_file}, md5 {md5_of(args.def_file)}")
    print(f"{len(design.cell)} components, {len(design.nets)} nets, {len(holds)} hold buffers\n")
    rows = rows_of(holds, buffers, endpoints, unserved, args.by_unit)
    print_table(rows, sys.stdout)
    if args.csv:
        write_csv(rows, args.csv)
    if args.causes:
        print_causes(netlist, sys.stdout)

    if args.max is not None:
        print(f"\nHOLD BUFFERS {len(holds)} (at most {args.max})")
        if len(holds) > args.max:
            print(f"FAIL: {len(holds)} hold buffers, {len(holds) - args.max} over the limit of {args.max}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
