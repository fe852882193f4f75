import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))

import targets  # noqa: E402


def test_clk_skew_within_cap():
    results = targets.Results()
    targets.judge_skew("clk", [250.0, 262.5, 279.9], results)
    assert results.lines[0][3]


def test_clk_skew_over_cap_fails():
    results = targets.Results()
    targets.judge_skew("clk", [240.8, 250.0, 280.7], results)
    target, measured, bound, passed = results.lines[0]
    assert not passed
    assert measured.startswith("39.9 ps")
    assert bound == "at most 30 ps"


def test_hclk_skew_is_reported_only():
    results = targets.Results()
    targets.judge_skew("hclk", [80.0, 140.0], results)
    assert results.lines[0][3]
    assert results.lines[0][2] == "reported"


# SRAM CLOCK OFFSETS
WINDOWS = "*u_wbank* 60 140 35 85 *u_hist_* 40 120 25 70"
REGISTERS = {"clk": [290.0, 300.0, 310.0]}


def sram_results(corner, srams, windows=WINDOWS):
    results = targets.Results()
    targets.judge_sram_offsets(corner, REGISTERS, srams, targets.parse_windows(windows), results)
    return {line[0]: line for line in results.lines}


def test_sram_offsets_inside_windows_pass():
    lines = sram_results("SS", {"u_engine.u_wbank0.u_macro/clk": ("clk", 210.0),
                                "u_history.u_hist_odd.u_macro/clk": ("clk", 245.0)})
    assert all(line[3] for line in lines.values())
    assert lines["u_engine.u_wbank0.u_macro offset SS"][1:3] == ("90.0 ps", "60 to 140 ps")


def test_sram_offset_below_window_fails_at_its_corner():
    lines = sram_results("FF", {"u_engine.u_wbank0.u_macro/clk": ("clk", 250.0),
                                "u_history.u_hist_odd.u_macro/clk": ("clk", 280.0)})
    target, measured, bound, passed = lines["u_history.u_hist_odd.u_macro offset FF"]
    assert not passed
    assert (measured, bound) == ("20.0 ps", "25 to 70 ps")
    assert lines["u_engine.u_wbank0.u_macro offset FF"][3]


def test_sram_offset_above_window_fails():
    lines = sram_results("SS", {"u_engine.u_wbank0.u_macro/clk": ("clk", 150.0),
                                "u_history.u_hist_odd.u_macro/clk": ("clk", 245.0)})
    assert not lines["u_engine.u_wbank0.u_macro offset SS"][3]


def test_escaped_sram_names_match():
    lines = sram_results("SS", {"\\u_engine.u_wbank0.u_macro/clk": ("clk", 210.0),
                                "u_history.u_hist_odd.u_macro/clk": ("clk", 245.0)})
    assert lines["u_engine.u_wbank0.u_macro offset SS"][3]


def test_sram_without_window_fails():
    lines = sram_results("SS", {"u_engine.u_wbank0.u_macro/clk": ("clk", 210.0),
                                "u_history.u_hist_odd.u_macro/clk": ("clk", 245.0),
                                "u_fitter.u_template.u_macro/clk": ("clk", 240.0)})
    assert lines["u_fitter.u_template.u_macro offset SS"][1:] == ("no window", "", False)


def test_window_that_matches_no_sram_fails():
    lines = sram_results("FF", {"u_engine.u_wbank0.u_macro/clk": ("clk", 250.0)})
    assert not lines["SRAM window *u_hist_* FF"][3]


def test_no_sram_arrivals_fails():
    lines = sram_results("SS", {})
    assert lines["SRAM clock offsets SS"][1:] == ("no SRAM clock pin in the arrivals", "", False)


def test_windows_setting_is_checked():
    for text in ("", "*u_wbank* 60 140 35", "*u_wbank* 60 low 35 85", "*u_wbank* 140 60 35 85"):
        try:
            targets.parse_windows(text)
        except ValueError:
            continue
        raise AssertionError(f"windows '{text}' were taken")
