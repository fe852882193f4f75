#!/usr/bin/env python3
"""Register copies of the cloning stage, for the equivalence check of the cloned netlist.

fold: checks that each copy named in the stage's register report takes the same clock, data and scan
enable as its original (through buffers) and writes the netlist with each copy folded onto its original:
the copy is removed and its output net is merged into the original's. The folded netlist has the
registers of the netlist before cloning, so the equivalence check pairs them one to one.

break-data, break-load: write the netlist with one copy broken, for the tests that the check finds it:
its data input tied to another register's data net, or its first load moved to another register's output.

usage: fold_copies.py fold REGISTERS_REPORT IN.v OUT.v
       fold_copies.py break-data REGISTERS_REPORT IN.v OUT.v
       fold_copies.py break-load REGISTERS_REPORT IN.v OUT.v
"""
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\s*\.|\s*$)", re.S)
BUFFER = re.compile(r"^(BUF|HB)")
COPY = re.compile(r"^(.*)_clone(\d+)$")


def fail(message):
    sys.exit(f"fold_copies: {message}")


def plain(name):
    """A Verilog name without the escape and its closing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def read_copies(report):
    """Original name -> its copies' names, from the stage's register report."""
    copies = {}
    with open(report) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("register"):
        fail(f"{report} is no register report")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        name = fields[0].replace("\\[", "[").replace("\\]", "]")
        count = int(fields[2])
        copies[name] = [f"{name}_clone{index}" for index in range(1, count)]
    return copies


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances[plain(name)] = (master, pins, match.span())
    return text, instances


def drivers(instances):
    """Output net -> input net of each non-inverting buffer, the only cells that the check looks through."""
    found = {}
    for name, (master, pins, _) in instances.items():
        if BUFFER.match(master) and "A" in pins and "Y" in pins:
            found[plain(pins["Y"])] = plain(pins["A"])
    return found


def through_buffers(net, buffers):
    seen = set()
    while net in buffers and net not in seen:
        seen.add(net)
        net = buffers[net]
    return net


def check_copies(copies, instances):
    """Every copy in the report exists, is a scan flop like its original and shares its CLK, D and SE."""
    listed = {copy for names in copies.values() for copy in names}
    in_netlist = {name for name in instances if COPY.match(name) and COPY.match(name).group(1) in instances}
    if in_netlist - listed:
        fail(f"copies in the netlist that the report lacks: {', '.join(sorted(in_netlist - listed))}")
    buffers = drivers(instances)
    for original, names in copies.items():
        if original not in instances:
            fail(f"original {original} is not in the netlist")
        master, pins, _ = instances[original]
        if not master.startswith("SDFH"):
            fail(f"original {original} is a {master}, not a scan flop")
        for copy in names:
            if copy not in instances:
                fail(f"copy {copy} is not in the netlist")
            copy_master, copy_pins, _ = instances[copy]
            if not copy_master.startswith("SDFH"):
                fail(f"copy {copy} is a {copy_master}, not a scan flop")
            for pin in ("CLK", "D", "SE"):
                ours = through_buffers(plain(copy_pins[pin]), buffers)
                theirs = through_buffers(plain(pins[pin]), buffers)
                if ours != theirs:
                    fail(f"copy {copy} takes {pin} from {ours}, its original {original} from {theirs}")
    return sum(len(names) for names in copies.values())


def rename_nets(text, renames):
    """Replaces whole net names in pin connections and drops the declarations of the renamed nets."""
    def connection(match):
        name = plain(match.group(2))
        if name in renames:
            return f".{match.group(1)}({written(renames[name])})"
        return match.group(0)

    text = re.sub(r"\.(\w+)\((\\\S+ |[\w$\[\]]+)\)", connection, text)
    declarations = "|".join(re.escape(written(old).strip()) for old in renames)
    return re.sub(rf"^ wire ({declarations}) ?;\n", "", text, flags=re.M)


def fold(report, source, target):
    copies = read_copies(report)
    text, instances = read_netlist(source)
    count = check_copies(copies, instances)
    renames = {}
    spans = []
    for original, names in copies.items():
        output = plain(instances[original][1]["QN"])
        for copy in names:
            renames[plain(instances[copy][1]["QN"])] = output
            spans.append(instances[copy][2])
    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    text = rename_nets(text, renames)
    with open(target, "w") as handle:
        handle.write(text)
    print(f"fold_copies: {count} copies of {len(copies)} registers checked and folded onto their originals")


def break_copy(kind, report, source, target):
    """Breaks the first copy: its D tied to another register's D net (data), or its first load moved to
    another register's output (load)."""
    copies = read_copies(report)
    text, instances = read_netlist(source)
    copy = next(listed[0] for listed in copies.values() if listed)
    pin = "D" if kind == "data" else "QN"
    own = instances[copy][1][pin]
    other = next(pins[pin] for name, (master, pins, _) in sorted(instances.items())
                 if master.startswith("SDFH") and name not in copies and not COPY.match(name)
                 and not name.startswith("spare_")
                 and plain(pins.get(pin, own)) != plain(own))
    if kind == "data":
        victim = copy
        where = f"D of copy {copy}"
    else:
        victim, load = next((name, load) for name, (master, pins, _) in sorted(instances.items())
                            for load, expr in pins.items()
                            if load not in ("QN", "SI") and plain(expr) == plain(own))
        where = f"pin {load} of {victim}, a load of copy {copy},"
    start, end = instances[victim][2]
    field = f".{pin if kind == 'data' else load}({own})"
    body = text[start:end]
    if field not in body:
        fail(f"{field} not found in {victim}")
    text = text[:start] + body.replace(field, field.replace(f"({own})", f"({other})"), 1) + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"fold_copies: {where} tied to {plain(other)} instead of {plain(own)}")


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("fold", "break-data", "break-load"):
        sys.exit(__doc__)
    command, report, source, target = sys.argv[1:]
    if command == "fold":
        fold(report, source, target)
    else:
        break_copy(command[6:], report, source, target)


if __name__ == "__main__":
    main()
