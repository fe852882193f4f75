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

GATE = re.compile(r"^GATING GATE (\S+) edges (\d+) open (\d+) shift (\d+)$")
MACRO = re.compile(r"^GATING MACRO (\S+) edges (\d+) enabled (\d+) clocked (\d+) unknown (\d+) poisoned (\d+)$")
READ = re.compile(r"^GATING READ (\S+) edges (\d+) judged (\d+) open (\d+)$")
SCAN = re.compile(r"^GATING SCAN shift edges (\d+)$")
EXIT = re.compile(r"^simulator exit (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="logs of the bench runs")
    parser.add_argument("--poisoned", nargs="*", default=[], help="logs of the bench runs with +gating_poison")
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

    if arguments.workload not in logs:
        sys.exit(f"the workload log {arguments.workload} is not among the runs")
    workload = logs[arguments.workload]
    if workload["gates"] and workload["macros"]:
        table = duty_table(run_name(arguments.workload), workload)
        with open(arguments.table, "w") as output:
            output.write(table)
        print()
        print(table)
    else:
        print("no duty table: the workload run reported no clock gate or SRAM")
        failed += 1

    print(f"gating: {len(logs) + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def run_name(path):
    return re.sub(r"\.log$", "", path.rsplit("/", 1)[-1])


# Instance path below the design, without the checker's own name
def instance(path):
    path = path.split(".dut.", 1)[-1]
    return path.rsplit(".", 1)[0]


def read_log(path):
    log = {"gates": {}, "macros": {}, "reads": {}, "failures": [], "bench_pass": False, "bench_fail": False,
           "exit": None, "scan_edges": None}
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
            log["bench_fail"] = True
        elif match := GATE.match(line):
            log["gates"][instance(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4))
        elif match := MACRO.match(line):
            log["macros"][instance(match.group(1))] = tuple(int(value) for value in match.group(2, 3, 4, 5, 6))
        elif match := READ.match(line):
            log["reads"][match.group(1).split(".dut.", 1)[-1]] = tuple(int(value) for value in match.group(2, 3, 4))
        elif match := SCAN.match(line):
            log["scan_edges"] = int(match.group(1))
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
