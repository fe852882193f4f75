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
