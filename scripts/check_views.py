import argparse
import re
import sys

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


class Problems:
    def __init__(self):
        self.count = 0

    def fail(self, message):
        self.count += 1
        if self.count <= 20:
            print(f"FAIL: {message}")


# READERS
def read_lef(path):
    """Macro name, size and {pin: (direction, use, [(layer, (x0, y0, x1, y1))])} of a one-macro abstract."""
    macro, size, pins = None, None, {}
    pin, layer = None, None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin, layer = words[1], None
                if pin in pins:
                    raise ValueError(f"{path}:{number}: pin {pin} given twice")
                pins[pin] = [None, None, []]
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pins[pin][0] = LEF_DIRECTIONS[words[1]]
            elif keyword == "USE":
                pins[pin][1] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                pins[pin][2].append((layer, tuple(float(word) for word in words[1:5])))
    if macro is None or size is None:
        raise ValueError(f"{path}: no macro with a size")
    for name, (direction, use, shapes) in pins.items():
        if direction is None or not shapes:
            raise ValueError(f"{path}: pin {name} has no direction or no shape")
    return macro, size, {name: tuple(fields) for name, fields in pins.items()}


def read_liberty(path):
    """Cell name, {pin: direction} of its signal pins and the names of its supply pins."""
    cell, pins, supplies = None, {}, set()
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                if cell is not None:
                    raise ValueError(f"{path}: a second cell {match.group(1)}")
                cell = match.group(1)
                continue
            match = re.match(r'\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                supplies.add(match.group(1))
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                if pin in pins:
                    raise ValueError(f"{path}: pin {pin} given twice")
                pins[pin] = None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
            if match and pin is not None and pins[pin] is None:
                pins[pin] = match.group(1)
    if cell is None:
        raise ValueError(f"{path}: no cell")
    for name, direction in pins.items():
        if direction is None:
            raise ValueError(f"{path}: pin {name} has no direction")
    return cell, pins, supplies


class Group:
    """A Liberty group: its kind and arguments, simple and complex attributes in file order, and subgroups."""

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def value(self, name):
        return next((value for key, value in self.attributes if key == name), None)

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_STATEMENT = re.compile(r'\s*(?:(\})|(\w+)\s*\(((?:"[^"]*"|[^()"])*)\)\s*([{;])|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;)')


def read_liberty_groups(path):
    """The library group of a Liberty file, with every group below it."""
    with open(path) as liberty:
        text = re.sub(r"/\*.*?\*/", " ", liberty.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    position = 0
    while text[position:].strip():
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path}:{line}: unparsed Liberty text '{text[position:position + 40].strip()}'")
        close, kind, arguments, opening, name, value = match.groups()
        if close:
            if len(stack) == 1:
                raise ValueError(f"{path}: a brace closes no group")
            stack.pop()
        elif kind and opening == "{":
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        elif kind:
            stack[-1].attributes.append((kind, " ".join(arguments.split())))
        else:
            stack[-1].attributes.append((name, value.strip('"')))
        position = match.end()
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def model_pins(library):
    """{pin name: pin group} of the one cell of a timing model, bus bits included."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"library {library.arguments}: {len(cells)} cells")
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.arguments] = pin
    return pins


def read_layer_map(path):
    """{(layer name, purpose): (GDS layer, datatype)} from the kit's KLayout technology file."""
    with open(path) as technology:
        text = technology.read()
    mapping = {}
    for name, purpose, number, datatype in re.findall(r"'(\w+)(?:\.(\w+))? : (\d+)/(\d+)'", text):
        mapping.setdefault((name, purpose or "DRAWING"), (int(number), int(datatype)))
    if not mapping:
        raise ValueError(f"{path}: no layer map")
    return mapping


# CHECKS
def check_pins(lef_path, liberty_paths, problems):
    macro, _, lef_pins = read_lef(lef_path)
    signals = {name: fields[0] for name, fields in lef_pins.items() if fields[1] not in ("POWER", "GROUND")}
    supplies = {name for name, fields in lef_pins.items() if fields[1] in ("POWER", "GROUND")}
    for path in liberty_paths:
        cell, pins, pg_pins = read_liberty(path)
        if cell != macro:
            problems.fail(f"{path}: cell {cell}, but the abstract is {macro}")
        for name in sorted(set(signals) - set(pins)):
            problems.fail(f"pin {name} is in {lef_path} but not in {path}")
        for name in sorted(set(pins) - set(signals)):
            problems.fail(f"pin {name} is in {path} but not in {lef_path}")
        for name in sorted(set(pins) & set(signals)):
            if pins[name] != signals[name]:
                problems.fail(f"pin {name} is {signals[name]} in {lef_path} but {pins[name]} in {path}")
        if pg_pins != supplies:
            problems.fail(f"supply pins {sorted(pg_pins)} in {path} but {sorted(supplies)} in {lef_path}")
        print(f"{path}: {len(pins)} signal pins and {len(pg_pins)} supply pins against {lef_path}")


def check_layout(lef_path, gds_path, technology, problems):
    import klayout.db as db

    macro, size, lef_pins = read_lef(lef_path)
    layer_map = read_layer_map(technology)
    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [macro]:
        problems.fail(f"{gds_path}: top cells {tops}, but the abstract is {macro}")
        return
    top = layout.top_cell()
    scale = 1.0 / layout.dbu
    grid = round(0.001 * scale)

    def to_box(rect):
        return tuple(round(value * scale) for value in rect)

    def shapes(number, datatype, texts):
        index = layout.find_layer(number, datatype)
        found = []
        if index is None:
            return found
        for shape in top.shapes(index).each():
            if texts and shape.is_text():
                found.append((shape.text.string, shape.text.x, shape.text.y))
            elif not texts and (shape.is_box() or shape.is_polygon()):
                polygon = shape.polygon
                if not polygon.is_box():
                    problems.fail(f"{gds_path}: a pin shape on {number}/{datatype} is not a rectangle")
                box = polygon.bbox()
                found.append((box.left, box.bottom, box.right, box.top))
        return found

    # Outline
    die = layer_map.get(("DIEAREA", "DRAWING"))
    index = layout.find_layer(*die) if die else None
    if index is None:
        problems.fail(f"{gds_path}: no die area layer")
    else:
        box = db.Region(top.shapes(index)).bbox()
        if (box.left, box.bottom) != (0, 0) or abs(box.right - size[0] * scale) > grid or abs(box.top - size[1] * scale) > grid:
            problems.fail(f"{gds_path}: die {box.right / scale} x {box.top / scale} um, abstract {size[0]} x {size[1]} um")

    # Pin shapes and labels, layer by layer
    layers = sorted({layer for _, _, rects in lef_pins.values() for layer, _ in rects})
    for name, purpose in sorted(layer_map):
        if purpose in ("PIN", "LABEL") and name not in layers:
            kind = purpose == "LABEL"
            if shapes(*layer_map[(name, purpose)], kind):
                problems.fail(f"{gds_path}: {name} carries {purpose.lower()} shapes, but the abstract has no pin there")
    matched = 0
    for layer in layers:
        if (layer, "PIN") not in layer_map or (layer, "LABEL") not in layer_map:
            problems.fail(f"layer {layer} of {lef_path} has no pin or label layer in {technology}")
            continue
        boxes = shapes(*layer_map[(layer, "PIN")], False)
        labels = shapes(*layer_map[(layer, "LABEL")], True)
        unmatched = list(boxes)
        for pin, (_, _, rects) in sorted(lef_pins.items()):
            pin_boxes = [to_box(rect) for pin_layer, rect in rects if pin_layer == layer]
            if not pin_boxes:
                continue
            for box in pin_boxes:
                near = [other for other in unmatched if all(abs(a - b) <= grid for a, b in zip(box, other))]
                if near:
                    unmatched.remove(near[0])
                    matched += 1
                else:
                    problems.fail(f"pin {pin}: no {layer} pin shape in {gds_path} at "
                                  f"{' '.join(f'{value / scale:g}' for value in box)}")
            placed = [(x, y) for text, x, y in labels if text == pin]
            if not placed:
                problems.fail(f"pin {pin}: no {layer} label in {gds_path}")
            for x, y in placed:
                if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in pin_boxes):
                    problems.fail(f"pin {pin}: its {layer} label in {gds_path} lies outside its shapes")
        for box in unmatched:
            problems.fail(f"{gds_path}: a {layer} pin shape at {' '.join(f'{value / scale:g}' for value in box)} "
                          f"is no pin of {lef_path}")
        for text, _, _ in labels:
            if text not in lef_pins or not any(pin_layer == layer for pin_layer, _ in lef_pins[text][2]):
                problems.fail(f"{gds_path}: {layer} label {text} is no {layer} pin of {lef_path}")
    print(f"{gds_path}: {matched} pin shapes of {len(lef_pins)} pins on {', '.join(layers)} against {lef_path}")


def check_netlist(verilog_path, problems):
    """The netlist joins no net to another, so every port is the net of its own name."""
    with open(verilog_path) as verilog:
        text = verilog.read()
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        problems.fail(f"{verilog_path}: {len(modules)} modules, one expected")
    assigns = 0
    for match in re.finditer(r"\\\S+|//[^\n]*|/\*.*?\*/|\bassign\b[^;]*;", text, flags=re.S):
        if match.group().startswith("assign"):
            assigns += 1
            line = text.count("\n", 0, match.start()) + 1
            problems.fail(f"{verilog_path}:{line}: assign statement '{' '.join(match.group().split())}'")
    print(f"{verilog_path}: module {' '.join(modules)}, {assigns} assign statements")


def check_arcs(liberty_paths, pin_name, clocks, problems):
    """Each model holds setup and hold arcs, rise and fall, from the pin to the rising edge of each clock."""
    for path in liberty_paths:
        pins = model_pins(read_liberty_groups(path))
        if pin_name not in pins:
            problems.fail(f"{path}: no pin {pin_name}")
            continue
        timings = pins[pin_name].find("timing")
        for clock in clocks:
            for check in ("setup_rising", "hold_rising"):
                found = [timing for timing in timings
                         if timing.value("related_pin") == clock and timing.value("timing_type") == check]
                if not found:
                    problems.fail(f"{path}: no {check} arc from {pin_name} related to {clock}")
                    continue
                figures = []
                for edge in ("rise", "fall"):
                    tables = [table for timing in found for table in timing.find(f"{edge}_constraint")]
                    values = [float(value) for table in tables
                              for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", table.value("values") or "")]
                    if not values:
                        problems.fail(f"{path}: the {check} arc from {pin_name} related to {clock} has no {edge} values")
                        continue
                    figures.append(f"{edge} {min(values):.1f} to {max(values):.1f}")
                print(f"{path}: {pin_name} {check} to {clock}: {', '.join(figures)} ps")


# TIMING MODEL WRAPPER
def write_wrapper(liberty_path, out_path):
    """A top that holds the timing model alone, with a port of the same name on every pin."""
    cell, pins, _ = read_liberty(liberty_path)
    buses = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [direction, set()])[1].add(index)
    lines = [f"module {cell}_wrapper ({', '.join(sorted(buses))});"]
    for base, (direction, indices) in sorted(buses.items()):
        if indices == {None}:
            lines.append(f"  {direction} {base};")
        elif None in indices or indices != set(range(max(indices) + 1)):
            raise ValueError(f"{liberty_path}: bus {base} is not whole")
        else:
            lines.append(f"  {direction} [{max(indices)}:0] {base};")
    connections = ",\n    ".join(f".{base}({base})" for base in sorted(buses))
    lines += [f"  {cell} u_block (\n    {connections});", "endmodule"]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{out_path}: {cell} with {len(pins)} pins")


# MODEL AGAINST NETLIST
def read_port_timing(path):
    """{(port, side, derate): (direction, clock, period, slack, arrival at the port)} from the timer's port report."""
    figures = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if len(words) == 5 and words[4] == "none":
                figures[(words[0], words[2], words[3])] = None
                continue
            if len(words) != 8 or words[1] not in ("input", "output"):
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            port, direction, side, derate, clock, period, slack, arrival = words
            figures[(port, side, derate)] = (direction, clock, float(period), float(slack), float(arrival))
    if not figures:
        raise ValueError(f"{path}: no port timing")
    return figures


def read_uncertainty(sdc_path):
    uncertainty = {}
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\d+(?:\.\d+)?) \[all_clocks\]", line)
            if match:
                uncertainty[match.group(1)] = float(match.group(2))
    if set(uncertainty) != {"setup", "hold"}:
        raise ValueError(f"{sdc_path}: no setup and hold uncertainty on all clocks")
    return uncertainty


def port_figure(entry, side, uncertainty):
    """Setup or hold at the pin for an input, clock to output for an output, in ps from the clock pin's edge."""
    direction, _, period, slack, arrival = entry
    if direction == "output":
        return arrival
    if side == "max":
        return period - uncertainty["setup"] - (arrival + slack)
    return arrival - slack - uncertainty["hold"]


def compare(model_path, netlist_path, sdc_path, ports, corner, out_path, problems):
    model = read_port_timing(model_path)
    netlist = read_port_timing(netlist_path)
    uncertainty = read_uncertainty(sdc_path)
    lines = [f"corner {corner}: ps from the clock pin's edge, netlist with parasitics against the model",
             "derated as the SDC says, then nominal, and the derated slacks",
             f"{'port':<16}{'check':<15}{'netlist':>9}{'model':>9}{'diff':>8}{'netlist':>9}{'model':>9}{'diff':>8}"
             f"{'slack':>9}{'model':>9}"]
    for port in ports:
        for side in ("max", "min"):
            entries = [(netlist.get((port, side, derate), ()), model.get((port, side, derate), ()))
                       for derate in ("derated", "nominal")]
            if any(entry == () for pair in entries for entry in pair):
                problems.fail(f"no {side} timing of {port} in the model or netlist report")
                continue
            direction = next((entry[0] for pair in entries for entry in pair if entry), None)
            if direction is None:
                check = "untimed"
            elif direction == "output":
                check = f"clock-out {side}"
            else:
                check = "setup" if side == "max" else "hold"
            text = f"{port:<16}{check:<15}"
            for net, lib in entries:
                if net is None or lib is None:
                    text += f"{'-':>9}{'-':>9}{'-':>8}"
                    continue
                net_figure = port_figure(net, side, uncertainty)
                lib_figure = port_figure(lib, side, uncertainty)
                text += f"{net_figure:9.1f}{lib_figure:9.1f}{lib_figure - net_figure:8.1f}"
            net, lib = entries[0]
            text += f"{'-':>9}{'-':>9}" if net is None or lib is None else f"{net[3]:9.1f}{lib[3]:9.1f}"
            lines.append(text)
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other.")
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="the abstract and the timing models list the same pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)
    layout = commands.add_parser("layout", help="the abstract's pins stand in the layout")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    netlist = commands.add_parser("netlist", help="the netlist has no assign statement")
    netlist.add_argument("--verilog", required=True)
    arcs = commands.add_parser("arcs", help="the timing models time a pin against the clocks")
    arcs.add_argument("--liberty", nargs="+", required=True)
    arcs.add_argument("--pin", required=True)
    arcs.add_argument("--clocks", nargs="+", required=True)
    wrapper = commands.add_parser("wrapper", help="write a top around the timing model")
    wrapper.add_argument("--liberty", required=True)
    wrapper.add_argument("--out", required=True)
    timing = commands.add_parser("compare", help="table of port timing, model against netlist")
    timing.add_argument("--model", required=True)
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--ports", nargs="+", required=True)
    timing.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = Problems()
    try:
        if args.command == "pins":
            check_pins(args.lef, args.liberty, problems)
        elif args.command == "layout":
            check_layout(args.lef, args.gds, args.tech, problems)
        elif args.command == "netlist":
            check_netlist(args.verilog, problems)
        elif args.command == "arcs":
            check_arcs(args.liberty, args.pin, args.clocks, problems)
        elif args.command == "wrapper":
            write_wrapper(args.liberty, args.out)
        else:
            compare(args.model, args.netlist, args.sdc, args.ports, args.corner, args.out, problems)
    except (OSError, ValueError, KeyError) as error:
        problems.fail(str(error))
    if problems.count:
        print(f"view check failed: {problems.count} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
