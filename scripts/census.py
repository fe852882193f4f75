#!/usr/bin/env python3
"""Count the endpoints of a timing census by unit and by path class."""
import argparse
import collections
import re
import sys

MACROS = ("u_wbank", "u_hist_", "u_template")
BROADCAST = ("act_broadcast", "act_channel", "wt_rdata", "weight_near", "weight_mid", "c1_weight", "weight_q",
             "tail_weight_q")
MAC = ("g_lane_group", "g_conv1_row", "g_filter")


def unit_of(name):
    if "/" not in name and "." not in name:
        return "ports"
    head = re.split(r"[./]", name, 1)[0]
    return head.split("\\")[0]


def register_of(name):
    parts = re.split(r"\.", name.split("/")[0])
    return ".".join(parts[1:]) if len(parts) > 1 else parts[0]


def path_class(start, end, start_clock, end_clock):
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        return "crossings"
    if "/" not in start or "/" not in end:
        return "ports"
    if any(m in start.split("/")[0] for m in MACROS):
        return "SRAM reads"
    if any(m in end.split("/")[0] for m in MACROS):
        return "SRAM inputs"
    end_unit = unit_of(end)
    if end_unit == "u_fitter":
        return "fitter"
    if end_unit == "u_validator":
        return "validator"
    if end_unit in ("u_engine", "u_conv_front"):
        start_register = register_of(start)
        end_register = register_of(end)
        if any(start_register.startswith(b) for b in BROADCAST) and any(m in end_register for m in MAC):
            return "broadcast and weight word"
        if any(m in end_register for m in MAC):
            return "MAC and accumulate"
        return "reduction and requantization"
    return "other (" + end_unit + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("census")
    parser.add_argument("--margin", type=float, default=0.0)
    args = parser.parse_args()
    rows = []
    with open(args.census) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"{args.census}:{number}: unparsed line: {line.rstrip()}")
            rows.append((float(fields[0]), *fields[1:]))
    by_class = collections.defaultdict(list)
    by_unit = collections.defaultdict(list)
    for slack, start, end, start_clock, end_clock in rows:
        by_class[path_class(start, end, start_clock, end_clock)].append((slack, start, end))
        by_unit[unit_of(end)].append((slack, start, end))
    missing = sum(1 for row in rows if row[0] < 0)
    print(f"endpoints under {args.margin:g} ps: {len(rows)}, of which {missing} miss")
    for title, table in (("path class", by_class), ("unit of the endpoint", by_unit)):
        print(f"\n{title:32s} {'under':>6s} {'miss':>6s} {'worst ps':>9s}  worst path")
        for key, items in sorted(table.items(), key=lambda item: min(s for s, _, _ in item[1])):
            worst = min(items)
            print(f"{key:32s} {len(items):6d} {sum(1 for s, _, _ in items if s < 0):6d} {worst[0]:9.1f}  "
                  f"{worst[1]} -> {worst[2]}")


if __name__ == "__main__":
    main()
