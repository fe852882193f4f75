import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("duty_table.py")

GOOD = """DUTY gigha_pur_tb.dut.u_engine.u_wbank0.u_duty_probe edges 100 enabled 0 from 0.0
DUTY gigha_pur_tb.dut.u_engine.u_wbank1.u_duty_probe edges 100 enabled 99 from 0.0
DUTY gigha_pur_tb.dut.u_history.u_hist_even.u_duty_probe edges 100 enabled 15 from 0.0
DUTY gigha_pur_tb.dut.u_history.u_hist_odd.u_duty_probe edges 100 enabled 15 from 0.0
DUTY gigha_pur_tb.dut.u_fitter.u_template.u_duty_probe edges 100 enabled 12 from 0.0
BENCH PASS
"""


def run(tmp_path, text):
    log = tmp_path / "run.log"
    log.write_text(text)
    return subprocess.run([sys.executable, SCRIPT, "table", f"run={log}"], capture_output=True, text=True)


def test_table(tmp_path):
    result = run(tmp_path, GOOD)
    assert result.returncode == 0
    assert "weight bank 1" in result.stdout and "99.00" in result.stdout


def test_failed_run(tmp_path):
    assert run(tmp_path, GOOD.replace("BENCH PASS", "BENCH FAIL 1 mismatches")).returncode == 1


def test_missing_macro(tmp_path):
    lines = [line for line in GOOD.splitlines() if "u_template" not in line]
    assert run(tmp_path, "\n".join(lines) + "\n").returncode == 1


def test_unread_line(tmp_path):
    assert run(tmp_path, "DUTY garbled\n" + GOOD).returncode == 1


def test_window_plusargs(tmp_path):
    config = tmp_path / "window.toml"
    config.write_text('[power]\nworkload = "test=pileup"\nfrom_ns = 100\nto_ns = 200\n')
    result = subprocess.run([sys.executable, SCRIPT, "plusargs", config], capture_output=True, text=True)
    assert result.stdout.split() == ["+test=pileup", "+duty_from_ns=100", "+duty_to_ns=200"]
    config.write_text("[power]\nfrom_ns = 100\n")
    assert subprocess.run([sys.executable, SCRIPT, "plusargs", config], capture_output=True).returncode == 1
