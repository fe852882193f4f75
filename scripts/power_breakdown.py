#!/usr/bin/env python3
"""Split the sign-off's workload power by part, macro and unit, for one or more sign-off runs."""

import argparse
import csv
import json
import re
import sys
from collections import Counter
from pathlib import Path

MACROS = {
    "u_engine.u_wbank0.u_macro": "weight bank 0",
    "u_engine.u_wbank1.u_macro": "weight bank 1",
    "u_history.u_hist_even.u_macro": "history bank even",
    "u_history.u_hist_odd.u_macro": "history bank odd",
    "u_fitter.u_template.u_macro": "template store",
}

FIGURES = ["power_mw", "macro_power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]

UNITS = ["u_engine", "u_fitter", "u_history", "u_conv_front", "u_baseline", "u_event_out", "u_cdc_bridge",
         "u_regs", "u_sample_in", "u_picker", "u_validator", "u_ahb_slave", "u_reset_sync"]


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"no {path}")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{report_path} lacks {', '.join(missing)}")
    run = {name: figures[name] for name in FIGURES}

    macro = Counter()
    unit = Counter()
    counts = Counter()
    with table_path.open() as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            fail(f"{table_path} has columns {reader.fieldnames}, expected {sorted(expected)}")
        for row in reader:
            name = row["instance"]
            cell = row["cell"]
            try:
                watts = float(row["total_w"])
            except ValueError:
                fail(f"{table_path}: unreadable power '{row['total_w']}' of {name}")
            if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            counts["cells"] += 1
            if name in MACROS:
                macro[MACROS[name]] += watts
                continue
            if name.startswith("hold"):
                counts["hold buffers"] += 1
                unit["hold buffers"] += watts
            elif name.startswith("clkbuf") or cell.startswith("ICG"):
                unit["clock tree and gates"] += watts
            else:
                top = re.split(r"[.\\/]", name, maxsplit=1)[0]
                unit[top if top in UNITS else "other logic and repair"] += watts
            if cell.startswith("SDFH"):
                counts["scan flops"] += 1
            if cell.startswith("ICG"):
                counts["clock gates"] += 1
    if len(macro) != len(MACROS):
        fail(f"{table_path} lacks {sorted(set(MACROS.values()) - set(macro))}")
    run["liberty_macro_mw"] = sum(macro.values()) * 1e3
    run["specified_macro_mw"] = run["macro_power_mw"] - run["liberty_macro_mw"]
    run["macros"] = {name: watts * 1e3 for name, watts in macro.items()}
    run["units"] = {name: watts * 1e3 for name, watts in unit.items()}
    run["counts"] = dict(counts)
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders with report.json and power/")
    parser.add_argument("--names", nargs="+", help="a column name for each run")
    args = parser.parse_args()
    names = args.names or [str(path) for path in args.runs]
    if len(names) != len(args.runs):
        fail("give one name for each run")
    runs = [read_run(path) for path in args.runs]

    rows = [(name, [run[name] for run in runs]) for name in
            ["power_mw", "specified_macro_mw", "liberty_macro_mw", "sequential_power_mw", "clock_power_mw",
             "combinational_power_mw", "leakage_power_mw"]]
    rows += [(f"macro: {name}", [run["macros"][name] for run in runs]) for name in MACROS.values()]
    unit_names = sorted({name for run in runs for name in run["units"]},
                        key=lambda name: -max(run["units"].get(name, 0.0) for run in runs))
    rows += [(f"unit: {name}", [run["units"].get(name, 0.0) for run in runs]) for name in unit_names]
    count_names = ["cells", "scan flops", "clock gates", "hold buffers"]
    width = max(len(name) for name, _ in rows)
    print(f"{'mW':{width}s}  " + "  ".join(f"{name:>10s}" for name in names))
    for name, values in rows:
        print(f"{name:{width}s}  " + "  ".join(f"{value:10.3f}" for value in values))
    for name in count_names:
        print(f"{name:{width}s}  " + "  ".join(f"{run['counts'].get(name, 0):10,d}" for run in runs))


if __name__ == "__main__":
    main()
