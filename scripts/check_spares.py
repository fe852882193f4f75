#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r"^spare_(\w+?)_(tie\d*|\d+)$")
TIE = re.compile(r"^TIE(LO|HI)")
# Cells that pass a clock on from their input to their output
CLOCK_PASS = {"A": re.compile(r"^(BUF|INV|CKINV|HB)"), "CLK": re.compile(r"^ICG")}


class ParseError(Exception):
    pass


def read_lefs(paths):
    pins = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif macro and pin and words[0] in ("DIRECTION", "USE"):
                pins[macro][pin][words[0].lower()] = words[1].rstrip(";")
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if not pins:
        raise ParseError("no MACRO in the LEF files")
    return pins


def unescape(name):
    return name.replace("\\", "")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise ParseError(f"no {name} section")
    records = [record.strip() for record in match.group(2).split(";") if record.strip()]
    if len(records) != int(match.group(1)):
        raise ParseError(f"{name} holds {len(records)} records, its header says {match.group(1)}")
    return records


class Layout:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise ParseError("no UNITS DISTANCE MICRONS line")
        self.dbu = int(units.group(1))

        self.components = {}
        for record in section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+)", record)
            if not match:
                raise ParseError(f"unreadable component: {record[:60]}")
            name, master = unescape(match.group(1)), match.group(2)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
            entry = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orientation": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)) / self.dbu,
                             y=int(place.group(3)) / self.dbu, orientation=place.group(4))
            self.components[name] = entry

        # Connections come before the first option of a net; the wires after it hold coordinates.
        self.nets = {}
        self.net_use = {}
        self.pin_net = {}
        for record in section(text, "NETS"):
            match = re.match(r"- (\S+)(.*)", record, re.S)
            if not match:
                raise ParseError(f"unreadable net: {record[:60]}")
            name = unescape(match.group(1))
            head, _, options = match.group(2).partition("+")
            connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.nets[name] = connections
            use = re.search(r"\+ USE (\w+)", "+" + options)
            self.net_use[name] = use.group(1) if use else "SIGNAL"
            for connection in connections:
                self.pin_net[connection] = name


def clock_nets(layout, directions, ports):
    """Nets that carry a clock: those the DEF marks as clock nets and those that a clock port reaches through
    buffers, inverters and clock gates."""
    found = {net for net, use in layout.net_use.items() if use == "CLOCK"}
    found |= {net for net, connections in layout.nets.items() if any(("PIN", port) in connections for port in ports)}
    found |= {net for net, connections in layout.nets.items()
              if any(inst.startswith("clkbuf") for inst, _ in connections)}
    pending = list(found)
    while pending:
        net = pending.pop()
        for inst, pin in layout.nets[net]:
            master = layout.components.get(inst, {}).get("master", "")
            if pin not in CLOCK_PASS or not CLOCK_PASS[pin].match(master):
                continue
            for output, info in directions.get(master, {}).items():
                following = layout.pin_net.get((inst, output))
                if info["direction"] == "OUTPUT" and following and following not in found:
                    found.add(following)
                    pending.append(following)
    return found


def read_used(path):
    """Spares that a metal-only change took, with the net of each pin it connected."""
    used = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 5 or any("=" not in word for word in words[4:]):
            raise ParseError(f"{path}:{number}: unreadable line: {line.strip()}")
        name, master, cluster, role = words[:4]
        if name in used:
            raise ParseError(f"{path}:{number}: {name} is listed twice")
        used[name] = {"master": master, "cluster": cluster, "role": role,
                      "pins": dict(word.split("=", 1) for word in words[4:])}
    return used


def check(layout, directions, ports, tie_fanout, used=None):
    used = used or {}
    failures = []
    spares = {}
    for name, entry in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            failures.append(f"{name}: the name gives no cluster (spare_<cluster>_<index> or spare_<cluster>_tie<n>)")
            continue
        if entry["master"] not in directions:
            raise ParseError(f"{name}: master {entry['master']} is in no LEF file")
        spares[name] = dict(entry, cluster=match.group(1), tie=bool(TIE.match(entry["master"])))
    if not spares:
        failures.append("no spare cells in the DEF")
        return spares, failures

    clocks = clock_nets(layout, directions, ports)
    ties = {name for name, entry in layout.components.items() if TIE.match(entry["master"])}

    def tie_driver(net):
        drivers = [inst for inst, pin in layout.nets.get(net, [])
                   if inst in layout.components
                   and directions.get(layout.components[inst]["master"], {}).get(pin, {}).get("direction") == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 and drivers[0] in ties else None

    for name in sorted(set(used) - set(spares)):
        failures.append(f"{name}: listed as used, but no such spare is in the DEF")
    used_clusters = {spares[name]["cluster"] for name in used if name in spares}
    for name, spare in sorted(spares.items()):
        if spare["status"] != "FIXED":
            failures.append(f"{name}: {spare['status']}, not FIXED")
        flop = spare["master"].startswith(("SDF", "DFF"))
        listed = used.get(name, {}).get("pins", {})
        if name in used and used[name]["master"] != spare["master"]:
            failures.append(f"{name}: listed as {used[name]['master']}, but the DEF has {spare['master']}")
        for pin in sorted(set(listed) - set(directions[spare["master"]])):
            failures.append(f"{name}: listed pin {pin} is no pin of {spare['master']}")
        for pin, info in sorted(directions[spare["master"]].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = layout.pin_net.get((name, pin))
            if pin in listed:
                if net != listed[pin]:
                    failures.append(f"{name}: used pin {pin} is on {net or 'no net'}, the list gives {listed[pin]}")
                continue
            if spare["tie"] and info["direction"] == "OUTPUT" and net is None and spare["cluster"] in used_clusters:
                continue
            if net in clocks:
                failures.append(f"{name}: pin {pin} is on clock net {net}")
            if spare["tie"]:
                if info["direction"] == "OUTPUT" and net is None:
                    failures.append(f"{name}: tie output {pin} drives no net")
                elif net is not None:
                    loads = [(inst, load) for inst, load in layout.nets[net] if inst != name]
                    others = sorted({inst for inst, _ in loads if inst not in spares})
                    if others:
                        failures.append(f"{name}: tie net {net} also reaches {others[0]}, which is no spare cell")
                    if len(loads) > tie_fanout:
                        failures.append(f"{name}: tie net {net} ties {len(loads)} pins, over {tie_fanout}")
                continue
            if info["direction"] == "OUTPUT":
                others = [connection for connection in layout.nets.get(net, []) if connection != (name, pin)]
                if others:
                    what = ", a scan chain or logic" if flop else ""
                    failures.append(f"{name}: output {pin} is on net {net} with {len(others)} other pins{what}")
            elif net is None:
                failures.append(f"{name}: input {pin} is on no net")
            elif tie_driver(net) is None:
                what = " (on a scan chain)" if flop and pin in ("SI", "SE") else ""
                failures.append(f"{name}: input {pin} is on {net}, which no tie cell drives alone{what}")
            elif spares.get(tie_driver(net), {}).get("cluster") != spare["cluster"]:
                failures.append(f"{name}: input {pin} is on {net}, tied by {tie_driver(net)}, which is no tie cell of "
                                f"cluster {spare['cluster']}")
    return spares, failures


def order(item):
    name, spare = item
    index = re.search(r"(\d+)$", name)
    return (spare["cluster"], spare["tie"], int(index.group(1)) if index else 0, name)


def write_list(path, spares, used=None, label="ECO"):
    used = used or {}
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/check_spares.py\n")
        handle.write("# name master x_um y_um orientation cluster\n")
        for name, spare in sorted(spares.items(), key=order):
            if name not in used:
                handle.write(f"{name} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {spare['orientation']} "
                             f"{spare['cluster']}\n")
        if used:
            handle.write(f"# used by {label}: name master x_um y_um orientation cluster role pin=net ...\n")
            for name, spare in sorted(spares.items(), key=order):
                if name in used:
                    pins = " ".join(f"{pin}={net}" for pin, net in sorted(used[name]["pins"].items()))
                    handle.write(f"{name} {spare['master']} {spare['x']:.3f} {spare['y']:.3f} {spare['orientation']} "
                                 f"{spare['cluster']} {used[name]['role']} {pins}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for the pins of each master")
    parser.add_argument("--clock-ports", nargs="*", default=["clk", "hclk"])
    parser.add_argument("--tie-fanout", type=int, default=16, help="most pins on one tie net")
    parser.add_argument("--list", help="write the spare cells to this file")
    parser.add_argument("--used", help="spares that a metal-only change took, with their connections")
    parser.add_argument("--label", default="ECO", help="name of that change in the list")
    arguments = parser.parse_args()

    try:
        directions = read_lefs(arguments.lef)
        layout = Layout(arguments.layout)
        used = read_used(arguments.used) if arguments.used else {}
        spares, failures = check(layout, directions, arguments.clock_ports, arguments.tie_fanout, used)
    except (OSError, ParseError) as error:
        print(f"FAIL: cannot read the layout: {error}")
        sys.exit(1)

    for name, spare in sorted(spares.items(), key=order):
        place = "unplaced" if spare["x"] is None else f"{spare['x']:9.3f} {spare['y']:9.3f} {spare['orientation']:<2}"
        what = ""
        if name in used:
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(used[name]["pins"].items()))
            what = f" used by {arguments.label} as {used[name]['role']}: {pins}"
        print(f"{name:<24} {spare['master']:<22} {place} {spare['cluster']}{what}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)

    if arguments.list:
        write_list(arguments.list, spares, used, arguments.label)
    cells = [spare for spare in spares.values() if not spare["tie"]]
    clusters = {spare["cluster"] for spare in spares.values()}
    print(f"{len(spares) - len(cells)} tie cells")
    if used:
        print(f"{len(used)} spares used by {arguments.label}, {len(cells) - len(used)} left")
    print(f"SPARES PASS {len(cells)} cells in {len(clusters)} clusters")


if __name__ == "__main__":
    main()
