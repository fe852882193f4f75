#!/usr/bin/env python3
"""Chip-enable duty of each SRAM inside the power windows of the sign-off configurations."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

MACROS = {
    "u_engine.u_wbank0": "weight bank 0",
    "u_engine.u_wbank1": "weight bank 1",
    "u_history.u_hist_even": "history bank even",
    "u_history.u_hist_odd": "history bank odd",
    "u_fitter.u_template": "template store",
}

LINE = re.compile(r"^DUTY \S*?\.dut\.(\S+)\.u_duty_probe edges (\d+) enabled (\d+) from \S+$")


def fail(message):
    print(f"duty_table: {message}", file=sys.stderr)
    sys.exit(1)


def window(path):
    power = tomllib.loads(Path(path).read_text()).get("power", {})
    if "workload" not in power:
        fail(f"{path} names no workload run")
    words = [f"+{word.lstrip('+')}" for word in power["workload"].split()]
    words.append(f"+duty_from_ns={power.get('from_ns', 0)}")
    if "to_ns" in power:
        words.append(f"+duty_to_ns={power['to_ns']}")
    return words


def read_log(path):
    duty = {}
    lines = Path(path).read_text().splitlines()
    if "BENCH PASS" not in lines:
        fail(f"{path} does not end in BENCH PASS")
    for line in lines:
        if line.startswith("DUTY"):
            match = LINE.match(line)
            if not match:
                fail(f"{path}: unread line '{line}'")
            duty[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in MACROS if name not in duty]
    if missing:
        fail(f"{path} has no duty for {', '.join(missing)}")
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plusargs = commands.add_parser("plusargs", help="the bench's plusargs for a configuration's window")
    plusargs.add_argument("config")
    table = commands.add_parser("table", help="the duty table of the runs' logs")
    table.add_argument("logs", nargs="+", help="NAME=LOG for each window")
    arguments = parser.parse_args()

    if arguments.command == "plusargs":
        print(" ".join(window(arguments.config)))
        return

    runs = []
    for item in arguments.logs:
        name, _, log = item.partition("=")
        runs.append((name, read_log(log)))
    print(f"{'chip enable duty %':<22}" + "".join(f"{name:>18}" for name, _ in runs))
    print(f"{'core clock edges':<22}" + "".join(f"{max(e for e, _ in duty.values()):>18,}" for _, duty in runs))
    for instance, label in MACROS.items():
        cells = []
        for _, duty in runs:
            edges, enabled = duty[instance]
            cells.append(f"{100.0 * enabled / edges:.2f}" if edges else "-")
        print(f"{label:<22}" + "".join(f"{cell:>18}" for cell in cells))


if __name__ == "__main__":
    main()
