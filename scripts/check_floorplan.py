#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

WEIGHT_BANK = "fakeram7_64x256"
HISTORY_BANK = "fakeram_256x64"
TEMPLATE_STORE = "fakeram7_128x64"
SCAN_CHAINS = 16
FABRIC_CHAIN = 15
# Side that a macro's pin edge faces, by DEF orientation (the pins are on the west edge in N)
PIN_EDGE = {"N": "west", "FS": "west", "S": "east", "FN": "east"}
# Pin sides, by port pattern, of the 2:1 outline and of the strip
PIN_SIDES = {
    "block": [
        ("west", r"^s_(valid|data)"),
        ("east", r"^ev_(valid|data)"),
        ("north", r"^(hclk|hresetn|ahb_)"),
        ("south", r"^(clk|rst_n|scan_en|scan_in|scan_out)"),
    ],
    "strip": [
        ("west", r"^s_(valid|data)"),
        ("east", r"^(ev_(valid|data)|hclk|hresetn|ahb_|clk|rst_n|scan_en|scan_in|scan_out)"),
    ],
}
STRIP_DIE_HEIGHT = 92.5
STRIP_DIE_AREA = 33000.0
BUFFERS = re.compile(r"^(BUF|INV|CKINV|HB)")


def read_lefs(paths):
    sizes, directions, classes = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return sizes, directions, classes


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def records(body):
    return [record.strip() for record in body.split(";") if record.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, path):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.dbu = int(units.group(1)) if units else 1000
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        parts = sections(text)
        self.components = {}
        for record in records(parts.get("COMPONENTS", "")):
            words = record.split()
            entry = {"master": words[2], "halo": None, "place": None}
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
            if place:
                entry["place"] = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
                entry["status"] = place.group(1)
            halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", record)
            if halo:
                entry["halo"] = [int(value) / self.dbu for value in halo.groups()]
            self.components[unescape(words[1])] = entry
        self.pins = {}
        for record in records(parts.get("PINS", "")):
            words = record.split()
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
            layer = re.search(r"\+ LAYER (\S+)", record)
            use = re.search(r"\+ USE (\S+)", record)
            self.pins[words[1]] = {
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        self.routed_layers = set()
        for record in records(parts.get("NETS", "")):
            head = record.split("+")[0]
            name = unescape(head.split()[1])
            self.nets[name] = [tuple(unescape(word) for word in pair.split())
                               for pair in re.findall(r"\(\s*([^()]*?)\s*\)", head)]
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", record))
        self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", parts.get("SPECIALNETS", "")))


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def check_outline(layout, sizes, classes, target, tolerance, part, check):
    rows = layout.rows
    if not check.expect(rows, "no placement rows"):
        return None
    macros = {name: entry for name, entry in layout.components.items() if classes.get(entry["master"]) == "BLOCK"}
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows) + 0.27
    for entry in macros.values():
        if entry["place"]:
            width, height = footprint(entry, sizes)
            left = min(left, entry["place"][0])
            bottom = min(bottom, entry["place"][1])
            right = max(right, entry["place"][0] + width)
            top = max(top, entry["place"][1] + height)
    width, height = right - left, top - bottom
    aspect = width / height
    if part == "strip":
        die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
        check.expect(die_height <= STRIP_DIE_HEIGHT, f"die height {die_height:.2f} um is over {STRIP_DIE_HEIGHT} um")
        check.expect(die_width * die_height <= STRIP_DIE_AREA,
                     f"die area {die_width * die_height:.0f} um2 is over {STRIP_DIE_AREA:.0f} um2")
    else:
        check.expect(abs(aspect - 2.0) < 0.05, f"core aspect {aspect:.3f}, not 2:1")
    area = 0.0
    for entry in layout.components.values():
        master = entry["master"]
        if master.startswith(("FILLER", "DECAP")) or master not in sizes:
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.1f}% is outside {target:.0f} +- {tolerance:.0f}%")
    print(f"core {width:.2f} x {height:.2f} um, utilization {utilization:.1f}%")
    return (left, bottom, right, top), macros


def footprint(entry, sizes):
    width, height = sizes[entry["master"]]
    if entry["place"][2] in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def check_macros(layout, sizes, core, macros, halo, part, check):
    left, bottom, right, top = core
    by_master = {}
    for name, entry in sorted(macros.items()):
        by_master.setdefault(entry["master"], []).append(name)
        if not check.expect(entry["place"] and entry.get("status") == "FIXED", f"macro {name} is not fixed"):
            continue
        check.expect(entry["halo"] is not None and min(entry["halo"]) >= halo - 1e-6,
                     f"macro {name} has no halo of {halo} um")
        x, y, _ = entry["place"]
        width, height = footprint(entry, sizes)
        keep_out = (x - halo, y - halo, x + width + halo, y + height + halo)
        for row_x, row_y, row_end in layout.rows:
            if row_x < keep_out[2] and keep_out[0] < row_end and row_y < keep_out[3] and keep_out[1] < row_y + 0.27:
                check.expect(False, f"a row at y {row_y:.3f} enters the keep-out of {name}")
                break
    weight = by_master.get(WEIGHT_BANK, [])
    history = by_master.get(HISTORY_BANK, [])
    template = by_master.get(TEMPLATE_STORE, [])
    if not check.expect(len(weight) == 2 and len(history) == 2 and len(template) == 1,
                        "expected two weight banks, two history banks and one template store"):
        return
    south, north = sorted(weight, key=lambda name: macros[name]["place"][1])
    check.expect(macros[south]["place"][2] == "S", f"south weight bank {south} is not R180")
    if part == "strip":
        check.expect(macros[north]["place"][2] == "N", f"north weight bank {north} is not R0")
        check.expect(macros[north]["place"][0] > macros[south]["place"][0] + sizes[WEIGHT_BANK][0],
                     "the weight banks share a vertical cut")
    else:
        check.expect(macros[north]["place"][2] == "FN", f"north weight bank {north} is not MY")
    west, east = sorted(history, key=lambda name: macros[name]["place"][0])
    check.expect(PIN_EDGE.get(macros[west]["place"][2]) == "east" and PIN_EDGE.get(macros[east]["place"][2]) == "west",
                 "history banks do not face each other")
    if part == "strip":
        # On the north edge over the fitter's gap, facing west
        check.expect(PIN_EDGE.get(macros[template[0]]["place"][2]) == "west", "template store does not face west")
    else:
        check.expect(PIN_EDGE.get(macros[template[0]]["place"][2]) == "east", "template store does not face the fitter")


def edge_of(layout, name):
    pin = layout.pins.get(name)
    if not pin or not pin["at"]:
        return None
    x, y = pin["at"]
    x0, y0, x1, y1 = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(layout, part, check):
    sides = PIN_SIDES[part]
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layer"] == "M9", f"supply pin {name} is not on M9")
            continue
        for side, pattern in sides:
            if re.match(pattern, name):
                check.expect(edge_of(layout, name) == side, f"pin {name} is not on the {side} edge")
    clock = layout.pins.get("clk")
    if check.expect(clock and clock["at"], "clk is not placed"):
        if part == "strip":
            middle = (layout.die[1] + layout.die[3]) / 2
            check.expect(abs(clock["at"][1] - middle) < 2.0, "clk is not at the middle of the east edge")
        else:
            middle = (layout.die[0] + layout.die[2]) / 2
            check.expect(abs(clock["at"][0] - middle) < 2.0, "clk is not at the middle of the south edge")


def check_layers(layout, flow_dir, check):
    scripts = {os.path.basename(path): open(path).read() for path in glob.glob(os.path.join(flow_dir, "*.tcl"))}
    text = "\n".join(scripts.values())
    settings = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)
    check.expect(settings and all(value == "M2-M7" for value in settings), "signal routing layers are not M2-M7")
    pdn = scripts.get("pdn.tcl", "")
    check.expect(re.search(r"-layer M8\b", pdn) and re.search(r"-layer M9\b", pdn), "the grid has no M8/M9 mesh")
    check.expect("M8" in layout.supply_layers and "M9" in layout.supply_layers, "no supply wires on M8 and M9")
    high = sorted(layer for layer in layout.routed_layers if int(layer[1:]) > 7 or layer == "M1")
    check.expect(not high, f"signal wires on {', '.join(high)}")
    for name, pin in layout.pins.items():
        if pin["use"] not in ("POWER", "GROUND") and pin["layer"]:
            check.expect(2 <= int(pin["layer"][1:]) <= 7, f"signal pin {name} on {pin['layer']}")


def check_chains(layout, directions, check):
    masters = {name: entry["master"] for name, entry in layout.components.items()}
    driver, loads = {}, {}
    for net, connections in layout.nets.items():
        for connection in connections:
            if connection[0] == "PIN":
                port = connection[1]
                if port.startswith("scan_out") or layout.pins.get(port, {}).get("use") == "OUTPUT":
                    loads.setdefault(net, []).append(connection)
                else:
                    driver[net] = connection
                continue
            inst, pin = connection
            direction = directions.get(masters.get(inst), {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = connection
            else:
                loads.setdefault(net, []).append(connection)
    pin_net = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            pin_net[connection] = net

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = masters[source[0]]
            if master.startswith("ICG"):
                net = pin_net.get((source[0], "CLK"))
            elif BUFFERS.match(master):
                net = pin_net.get((source[0], "A"))
            else:
                return None
        return None

    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH") and not name.startswith("spare_")}
    clocks = {name: clock_of(name) for name in scan_flops}
    def reached(net):
        # Loads behind buffers and inverters, as repair may have put them on a chain net
        found, nets, seen = [], [net], set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst != "PIN" and BUFFERS.match(masters.get(inst, "")) and pin == "A":
                    nets.append(pin_net.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    on_chain = set()
    for chain in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops, ended = [], False
        while net is not None and len(flops) <= len(scan_flops):
            following = [inst for inst, pin in reached(net) if pin == "SI" and inst in scan_flops]
            if ("PIN", f"scan_out[{chain}]") in reached(net):
                ended = True
                break
            if len(following) != 1:
                break
            flops.append(following[0])
            net = pin_net.get((following[0], "QN"))
        if not check.expect(flops and ended, f"scan chain {chain} is not stitched from scan_in to scan_out"):
            continue
        on_chain.update(flops)
        chain_clocks = {clocks[flop] for flop in flops}
        wanted = "hclk" if chain == FABRIC_CHAIN else "clk"
        check.expect(chain_clocks == {wanted}, f"scan chain {chain} holds registers of {sorted(map(str, chain_clocks))}")
        last = flops[-1]
        source = driver.get(pin_net.get((last, "D")))
        if source and source[0] != "PIN" and source[0] in clocks:
            check.expect(clocks[source[0]] == clocks[last], f"scan chain {chain} ends on a synchronizer's first stage")
        print(f"scan chain {chain}: {len(flops)} flops on {wanted}")
    check.expect(on_chain == scan_flops, f"{len(scan_flops - on_chain)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--part", choices=sorted(PIN_SIDES), default="block")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in
            ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             f"{WEIGHT_BANK}.lef", f"{HISTORY_BANK}.lef", f"{TEMPLATE_STORE}.lef")]
    sizes, directions, classes = read_lefs(lefs)
    layout = Layout(arguments.layout)
    check = Checker()
    target = arguments.utilization * 100 if arguments.utilization < 1 else arguments.utilization

    outline = check_outline(layout, sizes, classes, target, arguments.tolerance, arguments.part, check)
    if outline:
        check_macros(layout, sizes, outline[0], outline[1], arguments.halo, arguments.part, check)
    check_pins(layout, arguments.part, check)
    check_layers(layout, arguments.flow, check)
    check_chains(layout, directions, check)

    for failure in check.failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("failed" if check.failures else "passed"))
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
