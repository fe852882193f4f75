import csv
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
SCRIPT = os.path.join(ROOT, "scripts", "hold_buffers.py")
CASES = os.path.join(ROOT, "tests", "cases", "hold_buffers")
TINY = os.path.join(CASES, "tiny.def")
LEF = os.path.join(CASES, "cells.lef")


def run(*args):
    return subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True, timeout=60)


def table(tmp_path, *args):
    path = tmp_path / "census.csv"
    result = run(TINY, "--lef", LEF, "--csv", str(path), *args)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(path) as handle:
        return {(row["group"], row["class"]): (int(row["buffers"]), int(row["endpoints"]))
                for row in csv.DictReader(handle)}


# CLASSES

def test_every_class_counted(tmp_path):
    rows = table(tmp_path)
    assert rows[("SRAM inputs", "u_mem.ram addr_in")] == (1, 1)
    assert rows[("SRAM inputs", "u_mem.ram wd_in")] == (1, 1)
    assert rows[("scan", "hop on one clock leaf")] == (1, 1)
    assert rows[("scan", "hop across leaves")] == (2, 1)
    assert rows[("scan", "scan_in to first flop")] == (1, 1)
    assert rows[("scan", "chain tail to scan_out")] == (1, 1)
    assert rows[("scan enable", "scan_en tree")] == (1, 5)
    assert rows[("functional", "flop D")] == (1, 1)
    assert rows[("functional", "clock gate ENA")] == (1, 1)
    assert rows[("functional", "logic input")] == (1, 1)
    assert rows[("functional", "output port")] == (1, 1)


def test_shared_buffer_counted_in_each_class_and_once_in_total(tmp_path):
    rows = table(tmp_path)
    assert rows[("total", "class rows added")][0] == 12
    assert rows[("total", "buffers in more than one class")][0] == 1
    assert rows[("total", "hold buffers, each once")] == (11, 15)


def test_functional_split_by_unit(tmp_path):
    rows = table(tmp_path, "--by-unit")
    assert rows[("functional", "flop D, u_edge")] == (1, 1)
    assert rows[("functional", "clock gate ENA, u_core")] == (1, 1)
    assert rows[("functional", "output port, ports")] == (1, 1)


def test_causes_report_hops_and_sram_pins():
    result = run(TINY, "--lef", LEF, "--causes")
    assert result.returncode == 0
    lines = result.stdout.splitlines()
    assert any(line.split()[:5] == ["one", "clock", "leaf", "2", "1"] for line in lines)
    assert any(line.split()[:4] == ["across", "leaves", "1", "1"] for line in lines)
    assert any(line.split()[:4] == ["u_mem.ram", "wd_in", "1", "1"] for line in lines)


# LIMIT AND BAD INPUT

def test_limit_met():
    result = run(TINY, "--lef", LEF, "--max", "11")
    assert result.returncode == 0
    assert "HOLD BUFFERS 11 (at most 11)" in result.stdout
    assert "FAIL:" not in result.stdout


def test_limit_exceeded():
    result = run(TINY, "--lef", LEF, "--max", "10")
    assert result.returncode == 1
    assert "HOLD BUFFERS 11 (at most 10)" in result.stdout
    assert "FAIL:" in result.stdout


def test_truncated_def_fails():
    result = run(os.path.join(CASES, "truncated.def"), "--lef", LEF)
    assert result.returncode == 1
    assert "FAIL:" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(str(tmp_path / "absent.def"), "--lef", LEF)
    assert result.returncode == 1
    assert "FAIL:" in result.stdout


def test_unparsable_line_fails(tmp_path):
    text = open(TINY).read().replace("    - h9 ( hold9 Y )", "    h9 ( hold9 Y )")
    path = tmp_path / "bad.def"
    path.write_text(text)
    result = run(str(path), "--lef", LEF)
    assert result.returncode == 1
    assert "cannot parse" in result.stdout


def test_no_components_fails(tmp_path):
    path = tmp_path / "empty.def"
    path.write_text("VERSION 5.8 ;\nDESIGN empty ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                    "COMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
    result = run(str(path), "--lef", LEF)
    assert result.returncode == 1
    assert "no components" in result.stdout


def test_component_count_mismatch_fails(tmp_path):
    text = open(TINY).read().replace("COMPONENTS 22 ;", "COMPONENTS 23 ;")
    path = tmp_path / "short.def"
    path.write_text(text)
    result = run(str(path), "--lef", LEF)
    assert result.returncode == 1
