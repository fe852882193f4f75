#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys

# TARGETS
UTILIZATION_TOLERANCE = 5.0  # percentage points either side of the floorplan's setting
SLVT_CAP = 28.0              # percent of standard cells
HOLD_BUFFER_CAP = 4000       # hold buffers and scan hop delay cells, from release 2.0
CLK_SKEW_CAP = 30.0          # ps over clk's registers, from release 2.0
CLOCKS = ("clk", "hclk")
SLVT = re.compile(r"_ASAP7_75t_SL$")
KIT_LEFS = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x256.lef",
            "fakeram_256x64.lef", "fakeram7_128x64.lef")


class Results:
    def __init__(self):
        self.lines = []

    def add(self, target, measured, bound, passed):
        self.lines.append((target, measured, bound, passed))

    def missing(self, target, reason):
        self.lines.append((target, reason, "", False))

    def print(self):
        for target, measured, bound, passed in self.lines:
            print(f"{'PASS' if passed else 'FAIL'}  {target:<40} {measured:<32} {bound}".rstrip())
        failed = sum(1 for line in self.lines if not line[3])
        print(f"targets: {len(self.lines) - failed} met, {failed} missed")
        return failed


# LAYOUT
def read_lefs(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and macro not in classes:
                classes[macro] = " ".join(word for word in words[1:] if word != ";")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1] == macro:
                macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / dbu, y / dbu, (x + count * step) / dbu))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = []
    for record in (section.group(1).split(";") if section else []):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", record)
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)) if place else None
        components.append((words[2], location))
    return rows, components


def check_utilization(rows, components, sizes, classes, target, results, tolerance=UTILIZATION_TOLERANCE):
    if not rows or not components:
        results.missing("core utilization", "no rows or components")
        return
    row_height = 0.27
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    bottom = min(row[1] for row in rows)
    top = max(row[1] for row in rows) + row_height
    area = 0.0
    unknown = set()
    for master, location in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if classes.get(master, "").startswith("CORE SPACER") or master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
        if classes.get(master) == "BLOCK" and location:
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = min(left, location[0]), min(bottom, location[1])
            right, top = max(right, location[0] + width), max(top, location[1] + height)
    if unknown:
        results.missing("core utilization", f"no LEF size for {len(unknown)} masters, e.g. {sorted(unknown)[0]}")
        return
    utilization = 100.0 * area / ((right - left) * (top - bottom))
    results.add("core utilization", f"{utilization:.1f}%", f"{target:.0f} +- {tolerance:.0f}%",
                abs(utilization - target) <= tolerance)


# The share counts standard cells of class CORE alone, so taps, ties and fillers are left out.
def check_slvt(components, classes, results):
    cells = [master for master, _ in components if classes.get(master) == "CORE"]
    if not cells:
        results.missing("SLVT share", "no standard cells")
        return
    slvt = sum(1 for master in cells if SLVT.search(master))
    share = 100.0 * slvt / len(cells)
    results.add("SLVT share", f"{share:.1f}% ({slvt} of {len(cells)})", f"at most {SLVT_CAP:.0f}%",
                share <= SLVT_CAP)


# CLOCK TREE
# Insertion and skew as the sign-off defines clock_latency_ns and clock_skew_ns: at SS in the functional mode, each
# register's arrival of the edge that triggers it, midway between early and late with the SDC's derates, SRAM clock
# pins and clock gates left out. Insertion is the mean over the clock's registers, skew the latest minus the
# earliest. The sign-off extracts its own parasitics, so the figures agree with it as far as the extractions do.
def measure_arrivals(netlist, spef, sdc, libraries, out_path):
    """Register and SRAM clock arrivals in ps, from flow/clock_arrivals.tcl in the open timer."""
    for name, path in (("netlist", netlist), ("parasitics", spef), ("SDC", sdc)):
        if not path or not os.path.exists(path):
            raise ValueError(f"no {name}")
    for variable in (libraries, "MACRO_LIB_FILES", "TOP"):
        if not os.environ.get(variable):
            raise ValueError(f"{variable} is not set (run it from make)")
    script = os.path.join(os.environ.get("FLOW_DIR", "flow"), "clock_arrivals.tcl")
    log_path = os.path.splitext(out_path)[0] + ".log"
    environment = dict(os.environ, CLOCK_NETLIST=netlist, CLOCK_SPEF=spef, CLOCK_SDC=sdc, CLOCK_ARRIVALS=out_path,
                       CLOCK_LIBS=os.environ[libraries])
    os.makedirs(os.path.dirname(out_path) or ".", exist_ok=True)
    if os.path.exists(out_path):
        os.remove(out_path)
    with open(log_path, "w") as log:
        status = subprocess.call([os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-exit", script],
                                 env=environment, stdout=log, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.exists(out_path):
        raise ValueError(f"the timer stopped (exit {status}), see {log_path}")
    return read_arrivals(out_path, log_path)


def read_arrivals(path, log_path):
    """({clock: [ps]} of the register clock pins, {SRAM clock pin: (clock, ps)})"""
    registers, srams, unclocked, ended = {}, {}, [], False
    for line in open(path):
        words = line.split()
        if words and words[0] == "end":
            ended = True
        elif len(words) == 2 and words[0] == "none":
            unclocked.append(words[1])
        elif len(words) == 4 and words[0] == "sram":
            srams[words[2]] = (words[1], float(words[3]))
        elif len(words) == 3:
            registers.setdefault(words[0], []).append(float(words[2]))
    if not ended:
        raise ValueError(f"{path} is cut short, see {log_path}")
    if unclocked:
        raise ValueError(f"{len(unclocked)} registers get no clock at their active edge, e.g. {unclocked[0]}")
    return registers, srams


def judge_skew(name, times, results):
    skew = max(times) - min(times)
    if name == "clk":
        bound, passed = f"at most {CLK_SKEW_CAP:.0f} ps", skew <= CLK_SKEW_CAP
    else:
        bound, passed = "reported", True
    results.add(f"{name} skew (latest - earliest)", f"{skew:.1f} ps, {min(times):.1f} to {max(times):.1f}", bound,
                passed)


def check_register_arrivals(arguments, windows, results):
    try:
        registers, srams = measure_arrivals(arguments.netlist, arguments.spef, arguments.sdc, "LIB_FILES",
                                            arguments.arrivals)
    except (OSError, ValueError) as error:
        results.missing("register clock arrivals", str(error))
        return
    for name in CLOCKS:
        times = registers.get(name)
        if not times:
            results.missing(f"{name} register arrivals", f"no register of {name} in {arguments.arrivals}")
            continue
        mean = sum(times) / len(times)
        if mean <= 0.0:
            results.missing(f"{name} register arrivals", "ideal clock, no tree")
            continue
        results.add(f"{name} insertion (mean arrival)", f"{mean:.1f} ps, {len(times)} registers", "reported", True)
        judge_skew(name, times, results)
    if windows is None:
        return
    judge_sram_offsets("SS", registers, srams, windows, results)
    try:
        registers, srams = measure_arrivals(arguments.netlist, arguments.spef_ff, arguments.sdc, "FAST_LIB_FILES",
                                            arguments.arrivals_ff)
    except (OSError, ValueError) as error:
        results.missing("SRAM clock offsets FF", f"FF arrivals: {error}")
        return
    judge_sram_offsets("FF", registers, srams, windows, results)


# SRAM CLOCK OFFSETS
# Each SRAM is clocked ahead of the registers by its offset: the mean clk arrival at the registers, as above, less
# the SRAM's clock pin arrival, at SS and at FF. The windows are the Makefile's SRAM_OFFSET_WINDOWS, which the tree
# and route stages hold too: per pattern, the least and most offset in ps at SS, then at FF. The first pattern that
# matches an SRAM binds it, and a pattern that matches no SRAM fails, to catch a renamed instance.
def parse_windows(text):
    words = text.split()
    if not words or len(words) % 5:
        raise ValueError("SRAM offset windows take a pattern and four bounds in ps per entry")
    windows = []
    for start in range(0, len(words), 5):
        pattern = words[start]
        try:
            ss_least, ss_most, ff_least, ff_most = (float(word) for word in words[start + 1:start + 5])
        except ValueError:
            raise ValueError(f"the bounds of {pattern} are not numbers")
        if ss_least > ss_most or ff_least > ff_most:
            raise ValueError(f"the window of {pattern} is empty")
        windows.append((pattern, {"SS": (ss_least, ss_most), "FF": (ff_least, ff_most)}))
    return windows


def judge_sram_offsets(corner, registers, srams, windows, results):
    times = registers.get("clk")
    if not times:
        results.missing(f"SRAM clock offsets {corner}", "no clk register arrivals")
        return
    if not srams:
        results.missing(f"SRAM clock offsets {corner}", "no SRAM clock pin in the arrivals")
        return
    mean = sum(times) / len(times)
    names = {pin: pin.rsplit("/", 1)[0].replace("\\", "") for pin in srams}
    for pattern, _ in windows:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in names.values()):
            results.missing(f"SRAM window {pattern} {corner}", "matches no SRAM")
    for pin in sorted(srams, key=lambda pin: names[pin]):
        name = names[pin]
        target = f"{name} offset {corner}"
        clock, arrival = srams[pin]
        if clock != "clk":
            results.missing(target, f"clocked by {clock}, not clk")
            continue
        window = next((bounds[corner] for pattern, bounds in windows if fnmatch.fnmatchcase(name, pattern)), None)
        if window is None:
            results.missing(target, "no window")
            continue
        offset = mean - arrival
        least, most = window
        results.add(target, f"{offset:.1f} ps", f"{least:g} to {most:g} ps", least <= offset <= most)


# The flow's clock report after routing, read from report_clock_latency in ps. It takes the early and late
# arrivals with the derates and counts the SRAM clock pins too, so it reads wider than the register figures. A
# report of ideal clocks has zero latency and fails, because it shows that no tree was built.
def check_clock_report(path, results):
    if not path or not os.path.exists(path):
        results.missing("flow clock report", "no clock report")
        return
    figures = {}
    clock = None
    for line in open(path):
        match = re.match(r"^Clock (\S+)\s*$", line)
        if match:
            clock = match.group(1)
            continue
        latency = re.match(r"^\s*(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+latency\s*$", line)
        skew = re.match(r"^\s*(-?\d+\.?\d*)\s+skew\s*$", line)
        if clock and latency:
            entry = figures.setdefault(clock, {"insertion": 0.0, "skew": None})
            entry["insertion"] = max(entry["insertion"], float(latency.group(2)))
        elif clock and skew:
            entry = figures.setdefault(clock, {"insertion": 0.0, "skew": None})
            entry["skew"] = max(entry["skew"] or 0.0, float(skew.group(1)))
    for name in CLOCKS:
        entry = figures.get(name)
        if not entry or entry["skew"] is None:
            results.missing(f"{name} flow clock report", f"not in {path}")
            continue
        if entry["insertion"] <= 0.0:
            results.missing(f"{name} flow clock report", "ideal clock, no tree")
            continue
        # The specification bounds neither figure, so they are reported for the record.
        results.add(f"{name} latest late arrival", f"{entry['insertion']:.1f} ps", "reported, flow report", True)
        results.add(f"{name} latest late - earliest early", f"{entry['skew']:.1f} ps", "reported, flow report", True)


# HOLD BUFFERS
# Counted by scripts/hold_buffers.py, which reads the same layout.
def check_hold_buffers(layout, results):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    command = [sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "hold_buffers.py"), layout,
               "--max", str(HOLD_BUFFER_CAP)]
    for name in KIT_LEFS:
        command += ["--lef", os.path.join(platform, name)]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    count = re.search(r"^HOLD BUFFERS (\d+) \(at most \d+\)$", run.stdout, re.M)
    if not count:
        failure = re.search(r"^FAIL: (.*)$", run.stdout, re.M)
        results.missing("hold buffers", failure.group(1) if failure else f"no count (exit {run.returncode})")
        return
    results.add("hold buffers", f"{int(count.group(1))}", f"at most {HOLD_BUFFER_CAP}", run.returncode == 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--utilization-tolerance", type=float, default=UTILIZATION_TOLERANCE,
                        help="percentage points either side")
    parser.add_argument("--clock-report", default="")
    parser.add_argument("--netlist", default="", help="final netlist for the register clock arrivals")
    parser.add_argument("--spef", default="", help="its parasitics")
    parser.add_argument("--sdc", default="", help="the functional SDC")
    parser.add_argument("--arrivals", default="clock_arrivals.txt", help="the timer's arrival at each register")
    parser.add_argument("--spef-ff", default="", help="the FF parasitics, for the SRAM clock offsets at FF")
    parser.add_argument("--arrivals-ff", default="clock_arrivals_ff.txt", help="the timer's arrivals at FF")
    parser.add_argument("--sram-windows", default="", help="SRAM_OFFSET_WINDOWS: pattern and ps bounds at SS and FF")
    arguments = parser.parse_args()

    results = Results()
    if not arguments.layout or not os.path.exists(arguments.layout):
        results.missing("core utilization", "no layout")
        results.missing("SLVT share", "no layout")
    else:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        sizes, classes = read_lefs(os.path.join(platform, name) for name in KIT_LEFS)
        rows, components = read_def(arguments.layout)
        target = arguments.utilization * 100 if arguments.utilization < 1 else arguments.utilization
        check_utilization(rows, components, sizes, classes, target, results, arguments.utilization_tolerance)
        check_slvt(components, classes, results)
        check_hold_buffers(arguments.layout, results)
        print(f"layout {arguments.layout}")
    try:
        windows = parse_windows(arguments.sram_windows)
    except ValueError as error:
        results.missing("SRAM clock offset windows", str(error))
        windows = None
    check_register_arrivals(arguments, windows, results)
    check_clock_report(arguments.clock_report, results)
    sys.exit(1 if results.print() else 0)


if __name__ == "__main__":
    main()
