import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_wires.py"
CASES = ROOT / "tests" / "cases" / "eco_wires"


def compare(tmp_path, touched):
    nets = tmp_path / "touched.txt"
    nets.write_text(touched)
    report = tmp_path / "wires.txt"
    result = subprocess.run([sys.executable, SCRIPT, "compare", "--start", CASES / "start.def", "--final",
                             CASES / "final.def", "--report", report, "--allowed", nets],
                            capture_output=True, text=True)
    return result, report


def test_touched_nets_only(tmp_path):
    result, report = compare(tmp_path, (CASES / "touched.txt").read_text())
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines()[-1] == "wires: 3 nets differ from the start, wires or vias changed on M2 M3 M4 V2 V3"
    lines = report.read_text().splitlines()
    assert "spare_alpha_tie0_net removed 0 1 0" in lines
    assert "eco_n1 new 0 0 2" in lines
    assert "layer M2 2" in lines


def test_removed_tie_net_must_be_listed(tmp_path):
    result, _ = compare(tmp_path, "eco_n1 gained\nmoved lost\n")
    assert result.returncode == 1
    assert "FAIL: 1 nets changed that the change does not touch: spare_alpha_tie0_net" in result.stdout.splitlines()


def test_other_net_changed(tmp_path):
    result, _ = compare(tmp_path, "eco_n1 gained\nspare_alpha_tie0_net removed\n")
    assert result.returncode == 1
    assert "FAIL: 1 nets changed that the change does not touch: moved" in result.stdout.splitlines()
