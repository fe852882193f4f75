#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


class Failure(Exception):
    pass


# NETS SECTION
def read_def(path):
    """The DEF as lines before, in and after its NETS section, and the section's records by net."""
    lines = open(path).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        raise Failure(f"{path}: no NETS section")
    records = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = NET_START.match(line)
        if current is None:
            if not match:
                raise Failure(f"{path}: unreadable line in NETS: {line[:60]}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            name = current[0].replace("\\", "")
            if name in records:
                raise Failure(f"{path}: net {name} appears twice")
            records[name] = current[1]
            order.append(name)
            current = None
    if current is not None:
        raise Failure(f"{path}: net {current[0]} is not closed")
    count = int(re.match(r"^NETS (\d+) ;", lines[start]).group(1))
    if count != len(order):
        raise Failure(f"{path}: NETS holds {len(order)} nets, its header says {count}")
    return lines[:start], records, order, lines[end:]


def wiring(record):
    """Wire segments and vias of a net, as a set of (layer, item) pairs, and the record's connections."""
    text = " ".join(record)
    head, _, rest = text.partition("+ ROUTED")
    connections = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))
    items = set()
    if rest:
        for piece in re.split(r"\bNEW\b", rest):
            words = piece.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            via = None
            tokens = words[1:]
            k = 0
            while k < len(tokens):
                if tokens[k] == "(":
                    close = tokens.index(")", k)
                    points.append(tuple(tokens[k + 1:close]))
                    k = close + 1
                elif tokens[k] == "RECT":
                    close = tokens.index(")", k)
                    points.append(("RECT",) + tuple(tokens[k + 2:close]))
                    k = close + 1
                elif tokens[k].startswith("+"):
                    break
                else:
                    via = tokens[k]
                    k += 1
            items.add((via, tuple(points)) if via else (layer, tuple(points)))
    return items, connections


def layer_of(item):
    name = item[0]
    via = VIA_LAYERS.match(name)
    if via:
        return "V%s" % via.group(1)
    return name


# SPLICE
def splice(arguments):
    before, records, order, after = read_def(arguments.base)
    _, routed, _, _ = read_def(arguments.routed)
    touched = [line.split()[0] for line in open(arguments.nets) if line.strip() and line.split()[1:] != ["removed"]]
    for name in touched:
        if name not in routed:
            raise Failure(f"touched net {name} is not in {arguments.routed}")
        if name not in records:
            raise Failure(f"touched net {name} is not in {arguments.base}")
        records[name] = routed[name]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(before) + "\n")
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.write("\n".join(records[name]) + "\n")
        handle.write("\n".join(after))
    print(f"splice: {len(touched)} nets take their wires from {arguments.routed}, {len(order) - len(touched)} keep "
          f"the wires of {arguments.base}")


# COMPARE
def compare(arguments):
    _, old, _, _ = read_def(arguments.start)
    _, new, _, _ = read_def(arguments.final)
    rerouted = []
    layers = {}
    for name in sorted(set(old) | set(new)):
        old_items, old_pins = wiring(old[name]) if name in old else (set(), [])
        new_items, new_pins = wiring(new[name]) if name in new else (set(), [])
        changed = old_items ^ new_items
        if changed or old_pins != new_pins:
            state = "new" if name not in old else "removed" if name not in new else "changed"
            rerouted.append((name, state, len(old_items & new_items), len(old_items - new_items),
                             len(new_items - old_items)))
            for item in changed:
                layers[layer_of(item)] = layers.get(layer_of(item), 0) + 1
    with open(arguments.report, "w") as handle:
        handle.write("# net state kept removed added (wire segments and vias)\n")
        for row in rerouted:
            handle.write("%s %s %d %d %d\n" % row)
        handle.write("# layer changed_items\n")
        for layer in sorted(layers):
            handle.write(f"layer {layer} {layers[layer]}\n")
    print(f"wires: {len(rerouted)} nets differ from the start, wires or vias changed on "
          f"{' '.join(sorted(layers)) or 'no layer'}")
    if arguments.allowed:
        allowed = {line.split()[0] for line in open(arguments.allowed) if line.strip()}
        others = [row[0] for row in rerouted if row[0] not in allowed]
        if others:
            print(f"FAIL: {len(others)} nets changed that the change does not touch: {' '.join(others[:10])}")
            return 1
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("splice", help="the base DEF with the touched nets' wires of the routed one")
    one.add_argument("--base", required=True)
    one.add_argument("--routed", required=True)
    one.add_argument("--nets", required=True, help="touched nets, one a line")
    one.add_argument("--out", required=True)
    two = sub.add_parser("compare", help="nets whose wires or pins differ between two DEFs, and the layers")
    two.add_argument("--start", required=True)
    two.add_argument("--final", required=True)
    two.add_argument("--report", required=True)
    two.add_argument("--allowed", help="nets that may differ, one a line; any other fails")
    arguments = parser.parse_args()
    try:
        if arguments.command == "splice":
            splice(arguments)
            return 0
        return compare(arguments)
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
