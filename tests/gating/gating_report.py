#!/usr/bin/env python3
import argparse
import re
import sys

# Chip-enable duty of each SRAM in the workload run of release 1.0, in percent, from the power analysis
RELEASE_DUTY = {
    "u_engine.u_wbank0": 0.01,
    "u_engine.u_wbank1": 33.0,
    "u_fitter.u_template": 4.4,
    "u_history.u_hist_even": 5.1,
    "u_history.u_hist_odd": 5.1,
}

# Enable duties of the workload run in percent, as this RTL gives them. A power enable that is lost changes no port,
# so each duty is bounded at its figure plus DUTY_MARGIN of it.
DUTY_MARGIN = 0.05
CHIP_ENABLE_DUTY = {
    "u_fitter.u_template": 2.13,
    "u_history.u_hist_even": 3.46,
    "u_history.u_hist_odd": 3.45,
}
GATE_DUTY = {
    "u_engine.g_lane_group[0].u_product_gate": 22.16,
    "u_engine.g_lane_group[1].u_product_gate": 21.57,
    "u_engine.g_lane_group[2].u_product_gate": 18.75,
    "u_engine.g_lane_group[3].u_product_gate": 17.38,
    "u_engine.g_lane_group[4].u_product_gate": 18.22,
    "u_engine.g_lane_group[5].u_product_gate": 18.22,
    "u_engine.g_lane_group[6].u_product_gate": 19.01,
    "u_engine.g_lane_group[7].u_product_gate": 19.04,
    "u_engine.g_lane_group[0].u_acc_gate": 23.02,
    "u_engine.g_lane_group[1].u_acc_gate": 22.63,
    "u_engine.g_lane_group[2].u_acc_gate": 20.29,
    "u_engine.g_lane_group[3].u_acc_gate": 19.38,
    "u_engine.g_lane_group[4].u_acc_gate": 20.08,
    "u_engine.g_lane_group[5].u_acc_gate": 20.08,
    "u_engine.g_lane_group[6].u_acc_gate": 20.36,
    "u_engine.g_lane_group[7].u_acc_gate": 20.38,
    "u_fitter.u_window_gate": 2.10,
    "u_fitter.u_multiply_gate": 2.63,
    "u_fitter.u_tree_gate": 0.35,
    "u_fitter.u_amp_gate": 0.35,
}

CONV1_ROWS = 16

GATE = re.compile(r"^GATING GATE (\S+) edges (\d+) open (\d+) shift (\d+)$")
MACRO = re.compile(r"^GATING MACRO (\S+) edges (\d+) enabled (\d+) clocked (\d+) unknown (\d+) poisoned (\d+)$")
READ = re.compile(r"^GATING READ (\S+) edges (\d+) judged (\d+) open (\d+)$")
ROW = re.compile(r"^GATING ROW (\S+) row (\d+) edges (\d+) judged (\d+) loads (\d+)$")
SCAN = re.compile(r"^GATING SCAN shift edges (\d+)$")
START = re.compile(r"^GATING START ev_data (\S+)$")
EXIT = re.compile(r"^simulator exit (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="logs of the bench runs")
    parser.add_argument("--poisoned", nargs="*", default=[], help="logs of the bench runs with +gating_poison")
    parser.add_argument("--start", nargs="+", action="append", default=[], metavar=("STATE", "LOG"),
                        help="start state (ones or randomN) and the logs of the bench runs from it")
    parser.add_argument("--scan", required=True, help="log of the scan shift run")
    parser.add_argument("--workload", required=True, help="log whose duties are tabled")
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    logs = {path: read_log(path) for path in arguments.runs + arguments.poisoned + [arguments.scan]}
    reference = logs[arguments.scan]["gates"].keys() or logs[arguments.runs[0]]["gates"].keys()
    read_reference = logs[arguments.scan]["reads"].keys() or logs[arguments.runs[0]]["reads"].keys()
    failed = 0
    for path, log in logs.items():
        poisoned = path in arguments.poisoned
        problems = (judge(log, path == arguments.scan, set(reference), set(read_reference))
                    + judge_poison(log, poisoned))
        name = run_name(path)
        if problems:
            failed += 1
            print(f"FAIL  {name}: " + "; ".join(problems))
        else:
            poison = sum(macro[4] for macro in log["macros"].values())
            print(f"PASS  {name}: {len(log['gates'])} clock gates, {len(log['macros'])} SRAMs, "
                  f"{len(log['reads'])} read registers, "
                  f"{max(edges for edges, _, _ in log['gates'].values())} core edges"
                  + (f", read data poisoned in {poison} SRAM cycles" if poisoned else ""))

    # A read check whose gate never passed a judged edge has tested nothing.
    bench = [logs[path] for path in arguments.runs + arguments.poisoned]
    opens = {name: sum(log["reads"].get(name, (0, 0, 0))[2] for log in bench) for name in sorted(read_reference)}
    idle = [name for name, count in opens.items() if count == 0]
    summary = ", ".join(f"{name} {count}" for name, count in opens.items())
    if not opens:
        failed += 1
        print("FAIL  read registers: no check reported")
    elif idle:
        failed += 1
        print(f"FAIL  read registers: {', '.join(idle)} never loaded in the bench runs")
    else:
        print(f"PASS  read registers, judged loads in the bench runs: {summary}")

    # Every conv1 row must have loaded in some judged edge of the bench runs.
    row_loads = {row: sum(log["rows"].get(row, (0, 0, 0))[2] for log in bench) for row in range(CONV1_ROWS)}
    unloaded = [str(row) for row, count in row_loads.items() if count == 0]
    if unloaded:
        failed += 1
        print(f"FAIL  conv1 rows: row {', '.join(unloaded)} never loaded in the bench runs")
    else:
        print(f"PASS  conv1 rows, loads in the bench runs: {min(row_loads.values())} to {max(row_loads.values())}")

    # RUNS FROM START STATES
    starts = []
    for state, *paths in arguments.start:
        if not re.fullmatch(r"ones|random\d+", state) or not paths:
            parser.error(f"--start {state}: needs ones or randomN and at least one log")
        starts += [(state, path, read_log(path)) for path in paths]
    failed += judge_starts(starts)

    if arguments.workload not in logs:
        sys.exit(f"the workload log {arguments.workload} is not among the runs")
    workload = logs[arguments.workload]
    if workload["gates"] and workload["macros"]:
        table = duty_table(run_name(arguments.workload), workload)
        with open(arguments.table, "w") as output:
            output.write(table)
        print()
        print(table)
        failed += judge_duties(workload)
    else:
        print("no duty table: the workload run reported no clock gate or SRAM")
        failed += 1

    checks = len(logs) + len(starts) + 3 + len(CHIP_ENABLE_DUTY) + len(GATE_DUTY)
    print(f"gating: {checks - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def run_name(path):
    return re.sub(r"\.log$", "", path.rsplit("/", 1)[-1])


# Instance path below the design, without the checker's own name
def instance(path):
    path = path.split(".dut.", 1)[-1]
    return path.rsplit(".", 1)[0]


def read_log(path):
    log = {"gates": {}, "macros": {}, "reads": {}, "rows": {}, "failures": [], "bench_pass": False, "bench_fail": None,
           "exit": None, "scan_edges": None, "start": None}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        log["failures"].append(f"unreadable log: {error}")
        return log
    for line in lines:
        if line.startswith("GATING FAIL"):
            log["failures"].append(line)
        elif line.strip() == "BENCH PASS":
            log["bench_pass"] = True
        elif line.startswith("BENCH FAIL"):
            log["bench_fail"] = log["bench_fail"] or line
        elif match := GATE.match(line):
            log["gates"][instance(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
        elif match := MACRO.match(line):
            log["macros"][instance(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5, 6))
        elif match := READ.match(line):
            log["reads"][match.group(1).split(".dut.", 1)[-1]] = tuple(int(value) for value in match.group(2, 3, 4))
        elif match := ROW.match(line):
            log["rows"][int(match.group(2))] = tuple(int(value) for value in match.group(3, 4, 5))
        elif match := SCAN.match(line):
            log["scan_edges"] = int(match.group(1))
        elif match := START.match(line):
            log["start"] = match.group(1).lower()
        elif match := EXIT.match(line):
            log["exit"] = int(match.group(1))
    return log


def judge(log, scan, reference, read_reference):
    problems = []
    if log["exit"] != 0:
        problems.append(f"simulator exit {log['exit']}")
    if log["failures"]:
        problems.append(f"{len(log['failures'])} gating failures, first: {log['failures'][0]}")
    if not scan and (not log["bench_pass"] or log["bench_fail"]):
        problems.append("no BENCH PASS")
    if not log["gates"]:
        problems.append("no clock gate reported")
    if not log["macros"]:
        problems.append("no SRAM reported")
    if set(log["gates"]) != reference:
        problems.append(f"{len(set(log['gates']) ^ reference)} clock gates differ from the other runs")
    for name, (edges, _, shift) in log["gates"].items():
        if edges == 0:
            problems.append(f"{name} saw no clock edge")
        if scan and shift != log["scan_edges"]:
            problems.append(f"{name} counted {shift} shift edges")
    for name, (edges, enabled, clocked, _, _) in log["macros"].items():
        if edges == 0:
            problems.append(f"{name} saw no clock edge")
        if not scan and clocked != enabled:
            problems.append(f"{name} was clocked in {clocked} cycles and enabled in {enabled}")
    if not log["reads"]:
        problems.append("no read register check reported")
    if set(log["reads"]) != read_reference:
        problems.append(f"{len(set(log['reads']) ^ read_reference)} read register checks differ from the other runs")
    for name, (edges, judged, _) in log["reads"].items():
        if edges == 0 or judged == 0:
            problems.append(f"{name} judged {judged} of {edges} edges")
    if sorted(log["rows"]) != list(range(CONV1_ROWS)):
        problems.append(f"{len(log['rows'])} of {CONV1_ROWS} conv1 rows reported")
    if scan and not log["scan_edges"]:
        problems.append("no shift edges")
    return problems


# A bench run has no shift, so every edge without chip enable is poisoned, and none in a plain run.
def judge_poison(log, poisoned):
    problems = []
    for name, (edges, enabled, _, _, poison) in log["macros"].items():
        expected = edges - enabled if poisoned else 0
        if poison != expected:
            problems.append(f"{name} had read data poisoned in {poison} cycles, expected {expected}")
    return problems


# Each run from a start state must pass the bench, and must be seen to have started from that state: all ones, or
# a random word that differs between the seeds of one case.
def judge_starts(starts):
    failed = 0
    if not starts:
        print("FAIL  start states: no run from a start state")
        return 1
    words = {}
    for state, path, log in starts:
        name = run_name(path)
        case = name.rsplit(".", 1)[0]
        problems = []
        if log["exit"] != 0:
            problems.append(f"simulator exit {log['exit']}")
        if log["failures"]:
            problems.append(f"{len(log['failures'])} gating failures, first: {log['failures'][0]}")
        if log["bench_fail"]:
            problems.append(log["bench_fail"])
        elif not log["bench_pass"]:
            problems.append("no BENCH PASS")
        word = log["start"]
        if word is None:
            problems.append("no start state reported")
        elif state == "ones" and set(word) != {"f"}:
            problems.append(f"started with ev_data {word}, not all ones")
        elif state != "ones" and (re.search(r"[^0-9a-f]", word) or set(word) <= {"0"} or set(word) <= {"f"}):
            problems.append(f"started with ev_data {word}, not a random state")
        elif state != "ones" and word in words.get(case, {}).values():
            problems.append(f"started with ev_data {word}, as another seed did")
        if word is not None and state != "ones":
            words.setdefault(case, {})[state] = word
        if problems:
            failed += 1
            print(f"FAIL  {name}: " + "; ".join(problems))
        else:
            print(f"PASS  {name}: from {state}, ev_data {word}")
    return failed


def judge_duties(log):
    failed = 0
    bounded = [(name, "chip enable", log["macros"].get(name), figure) for name, figure in CHIP_ENABLE_DUTY.items()]
    bounded += [(name, "gate", log["gates"].get(name), figure) for name, figure in GATE_DUTY.items()]
    for name, kind, counts, figure in bounded:
        bound = figure * (1.0 + DUTY_MARGIN)
        if counts is None:
            failed += 1
            print(f"FAIL  duty {name}: no {kind} reported")
            continue
        edges, enabled = counts[0], counts[1]
        duty = 100.0 * enabled / edges if edges else 100.0
        if duty > bound:
            failed += 1
            print(f"FAIL  duty {name}: {kind} {duty:.2f}%, over {bound:.2f}% ({figure:g}% and {DUTY_MARGIN:.0%})")
    if not failed:
        print(f"PASS  duties: {len(bounded)} chip enables and gates within {DUTY_MARGIN:.0%} over this RTL's figures")
    return failed


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def percent(part, whole):
    return f"{100.0 * part / whole:.2f}" if whole else "-"


def duty_table(name, log):
    edges = max(edges for edges, _, _ in log["gates"].values())
    lines = [f"Clock gate duty in {name}, {edges} core clock edges", ""]
    lines.append(f"{'instance':<44} {'enable duty %':>13} {'edges':>7}")
    for gate in sorted(log["gates"], key=natural):
        gate_edges, opened, _ = log["gates"][gate]
        lines.append(f"{gate:<44} {percent(opened, gate_edges):>13} {opened:>7}")
    lines.append("")
    lines.append(f"{'SRAM chip enable':<44} {'enable duty %':>13} {'edges':>7} {'release 1.0 %':>14}")
    for macro in sorted(log["macros"], key=natural):
        macro_edges, enabled, _, _, _ = log["macros"][macro]
        release = RELEASE_DUTY.get(macro)
        lines.append(f"{macro:<44} {percent(enabled, macro_edges):>13} {enabled:>7} "
                     f"{'-' if release is None else f'{release:g}':>14}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
