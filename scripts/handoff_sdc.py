import argparse
import re
import sys

CORNER_NAMES = {"slow": "SS", "fast": "FF"}
SCAN_ENABLE_PORT = "scan_en"
SCAN_ENABLE_PIN = "SE"  # the kit's scan flops


def read_arrivals(path):
    arrivals = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = re.fullmatch(r"(\S+) (slow|fast) (\d+(?:\.\d+)?)", line.strip())
            if not match:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()}'")
            clock, corner, time = match.groups()
            arrivals[(clock, corner)] = float(time)
    return arrivals


def commands(text):
    """Whole commands with their source lines, joined where brackets or braces run on."""
    pending = []
    for line in text.splitlines():
        if not pending and line.lstrip().startswith("#"):
            yield line
            continue
        pending.append(line)
        joined = "\n".join(pending)
        if joined.count("[") == joined.count("]") and joined.count("{") == joined.count("}"):
            yield joined
            pending = []
    if pending:
        raise ValueError(f"unbalanced command at the end: '{pending[0]}'")


# PORT EXPRESSIONS
def port_patterns(expression, variables):
    expression = " ".join(expression.split())
    match = re.fullmatch(r"\[get_ports (?:\{(.*)\}|(\S+))\]", expression)
    if match:
        return (match.group(1) or match.group(2)).split()
    match = re.fullmatch(r"\$(\w+)", expression)
    if match and match.group(1) in variables:
        return variables[match.group(1)]
    match = re.fullmatch(r"\[concat ((?:\$\w+ ?)+)\]", expression)
    if match:
        return [pattern for name in match.group(1).split() for pattern in port_patterns(name, variables)]
    raise ValueError(f"unresolved port list '{expression}'")


def covers(wildcard, pattern):
    regex = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in wildcard)
    return re.fullmatch(regex, pattern) is not None


def latency_free_outputs(text):
    """Port patterns under a set_max_delay -to that ignores clock latency."""
    variables = {}
    bounded = []
    for command in commands(text):
        stripped = command.strip()
        match = re.fullmatch(r"set (\w+) (\[get_ports .*\]|\[concat .*\])", stripped, re.S)
        if match:
            variables[match.group(1)] = port_patterns(match.group(2), variables)
        match = re.fullmatch(r"set_max_delay \S+ -ignore_clock_latency(?: -from .*?)? -to (.*)", stripped, re.S)
        if match and "get_clocks" not in match.group(1):
            bounded += port_patterns(match.group(1), variables)
    return variables, bounded


# PORT DELAYS
def plain_delays(command, clocks, ports, bounded, arrivals, corner):
    match = re.fullmatch(r"(set_(input|output)_delay) \{\*\}\$(\w+)((?: -(?:max|min))?) (-?\d+(?:\.\d+)?) (.*)",
                         command.strip(), re.S)
    if not match:
        raise ValueError(f"unparsed port delay '{command.strip()}'")
    name, direction, variable, side, budget, expression = match.groups()
    if variable not in clocks:
        raise ValueError(f"'{variable}' is not set by at_mean_arrival before '{command.strip()}'")
    clock = clocks[variable]
    if (clock, corner) not in arrivals:
        raise ValueError(f"no clock arrival for {clock} at the {corner} corner")
    arrival = arrivals[(clock, corner)]
    budget = float(budget)
    sides = [side.strip()] if side else ["-max", "-min"]

    # An output under a latency-free bound keeps its delay for that bound, because the timer does not count
    # the mean arrival there either.
    patterns = port_patterns(expression, ports)
    held = [pattern for pattern in patterns if any(covers(wildcard, pattern) for wildcard in bounded)]
    if direction == "output" and held and len(held) != len(patterns):
        raise ValueError(f"only some ports of '{expression}' are under a latency-free bound")

    lines = []
    for bound in sides:
        if direction == "input":
            delay, formula = budget + arrival, f"{budget:g} + {arrival:.1f}"
        elif held and bound == "-max":
            delay, formula = budget, "kept for the latency-free bound"
        else:
            delay, formula = budget - arrival, f"{budget:g} - {arrival:.1f}"
        lines.append((bound, delay, formula))
    if not side and lines[0][1:] == lines[1][1:]:
        lines = [("", lines[0][1], lines[0][2])]
    return [f"{name} -clock {clock}{' ' + bound if bound else ''} {delay:.1f} {expression} ;# {formula}"
            for bound, delay, formula in lines]


# SCAN ENABLE
def scan_enable_at_registers(first_clock, arrivals, corner):
    """Lines that hold scan enable at the scan flops' enable pins and bound the port like a functional input."""
    if first_clock is None:
        raise ValueError(f"{SCAN_ENABLE_PORT} is held before any clock is created")
    clock, period = first_clock
    if (clock, corner) not in arrivals:
        raise ValueError(f"no clock arrival for {clock} at the {corner} corner")
    arrival = arrivals[(clock, corner)]
    port = f"[get_ports {SCAN_ENABLE_PORT}]"
    pins = (f'[get_pins -of_objects [all_registers -edge_triggered] '
            f'-filter "lib_pin_name == {SCAN_ENABLE_PIN} && full_name !~ spare_*"]')
    return [
        "# The hand-off holds it at the scan flops' enable pins, not at the port. The kit's clock gates have an",
        "# unconditional clock arc beside arcs whose 'when' conditions name ENA and SE, and the open timer disables",
        "# that arc, the only one that passes a rising edge, once ENA or SE is a constant 1. Held at the port,",
        f"# {SCAN_ENABLE_PORT} would leave every register behind a gate without a clock. The pins are found by name",
        "# on the edge-triggered registers, which leaves the gates' own SE pins out, and the spare flops, whose SE",
        "# pins are tied low, are left out too.",
        f"set_case_analysis 1 {pins}",
        f"# The port still reaches the clock gates and some logic, so it is bounded to one {clock} period like the",
        "# functional inputs.",
        f"set_input_delay -clock {clock} {arrival:.1f} {port} ;# 0 + {arrival:.1f}",
        f"set_max_delay {period:g} -ignore_clock_latency -from {port}",
    ]


def convert(text, arrivals, corner, source):
    ports, bounded = latency_free_outputs(text)
    clocks = {}
    first_clock = None
    lines = [f"# Generated by make handoff from {source}"]
    for command in commands(text):
        stripped = command.strip()

        match = re.fullmatch(r"create_clock -name (\S+) -period (\d+(?:\.\d+)?) .*", stripped)
        if match and first_clock is None:
            first_clock = (match.group(1), float(match.group(2)))
        if re.fullmatch(rf"set_case_analysis 1 \[get_ports \{{?{SCAN_ENABLE_PORT}\}}?\]", stripped):
            lines += scan_enable_at_registers(first_clock, arrivals, corner)
            continue

        # Mean arrival helper
        if re.fullmatch(r"source \S*/sdc\.tcl", stripped):
            lines.append("# The port delays count from the clock pins. Each is the budget from the mean clock arrival at the")
            lines.append("# block's registers, with that arrival added to inputs and taken off outputs. The arrivals come")
            lines.append(f"# from the routed layout with extracted parasitics (ps), and the delays below use those at {CORNER_NAMES[corner]}:")
            for clock in sorted({clock for clock, _ in arrivals}):
                figures = ", ".join(f"{arrivals[(clock, other)]:.1f} at {CORNER_NAMES[other]}"
                                    for other in ("slow", "fast") if (clock, other) in arrivals)
                lines.append(f"#   {clock}: {figures}")
            if bounded:
                lines.append("# An output under a bound that ignores clock latency keeps its delay for that bound, because")
                lines.append("# the timer leaves the clock arrival out there too.")
            lines.append("# The routed netlist carries its clock tree, so the clocks are propagated.")
            lines.append("set_propagated_clock [all_clocks]")
            continue
        match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", stripped)
        if match:
            clocks[match.group(1)] = match.group(2)
            continue

        if "{*}$" in command:
            lines += plain_delays(command, clocks, ports, bounded, arrivals, corner)
            continue
        if re.search(r"at_mean_arrival|mean_clock_arrival|^\s*source\s|/opt/", command, re.M):
            raise ValueError(f"command left to the helper: '{stripped}'")
        lines.append(command)
    if not clocks:
        raise ValueError("no port delay counts from the mean clock arrival")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write an SDC whose port delays are plain numbers against the clock pins.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--arrivals", required=True, help="lines of 'clock corner ps', mean arrival at the registers")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        with open(args.sdc) as sdc:
            text = convert(sdc.read(), arrivals, args.corner, args.sdc)
    except (OSError, ValueError) as error:
        print(f"handoff SDC failed: {error}")
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.out}: port delays against the clock pins at {CORNER_NAMES[args.corner]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
