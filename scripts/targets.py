#!/usr/bin/env python3
import argparse
import os
import re
import sys

# TARGETS
UTILIZATION_TOLERANCE = 5.0  # percentage points either side of the floorplan's setting
SLVT_CAP = 28.0              # percent of standard cells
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
            print(f"{'PASS' if passed else 'FAIL'}  {target:<26} {measured:<26} {bound}".rstrip())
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


def check_utilization(rows, components, sizes, classes, target, results):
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
    results.add("core utilization", f"{utilization:.1f}%", f"{target:.0f} +- {UTILIZATION_TOLERANCE:.0f}%",
                abs(utilization - target) <= UTILIZATION_TOLERANCE)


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
# Reads report_clock_latency in ps. A report of ideal clocks has zero latency and fails, because it shows
# that no tree was built.
def check_clocks(path, results):
    if not path or not os.path.exists(path):
        results.missing("clock insertion and skew", "no clock report")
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
            results.missing(f"{name} insertion and skew", f"not in {path}")
            continue
        if entry["insertion"] <= 0.0:
            results.missing(f"{name} insertion and skew", "ideal clock, no tree")
            continue
        # The specification bounds neither figure, so they are reported for the record.
        results.add(f"{name} insertion delay", f"{entry['insertion']:.1f} ps", "reported", True)
        results.add(f"{name} skew at registers", f"{entry['skew']:.1f} ps", "reported", True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--clock-report", default="")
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
        check_utilization(rows, components, sizes, classes, target, results)
        check_slvt(components, classes, results)
        print(f"layout {arguments.layout}")
    check_clocks(arguments.clock_report, results)
    sys.exit(1 if results.print() else 0)


if __name__ == "__main__":
    main()
