import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_cases
import gigha_pur_model as gp
import make_network as mn


# REQUANTIZATION

@pytest.mark.parametrize("acc, shift, expect", [
    (5, 1, 3),
    (-5, 1, -2),
    (-6, 2, -1),
    (-7, 2, -2),
    (1000, 0, 1000),
    (-1, 31, 0),
])
def test_requantize_rounds_half_up(acc, shift, expect):
    assert gp.requantize(acc, shift) == expect


def test_relu_saturation():
    assert list(gp.relu8([40000, -3, 254, 253], 1)) == [127, 0, 127, 127]
    assert list(gp.relu8([252, 251], 1)) == [126, 126]


def test_conv6_clamps():
    net = zero_network()
    net.b[6] = np.array([-300, -40, 300, 2100])
    assert gp.conv6([np.zeros(8, dtype=np.int64)] * 3, net) == (-128, 0, 127, 1023)


def test_accumulator_wraps():
    assert gp.wrap32(2 ** 31) == -2 ** 31
    assert gp.wrap32(-2 ** 31 - 1) == 2 ** 31 - 1


# BASELINE RESTORER

def test_restorer_fill_and_threshold():
    codes = [100] * 8 + [100, 150, 100, 115, 100]
    d, r = gp.restorer(codes, bl_thresh=16, gain=0x10)
    assert d == [800, 700, 600, 500, 400, 300, 200, 100, 0, 400, 0, 120, -15]
    assert r[0] == 100
    assert r[9] == 50
    assert r[12] == -2


def test_restorer_replaces_oldest_accepted():
    codes = [8, 16, 24, 32, 40, 48, 56, 64, 36, 200, 40, 40]
    d, _ = gp.restorer(codes, bl_thresh=16, gain=0x10)
    assert d == [64, 120, 168, 208, 240, 264, 280, 288, 0, 1284, 4, -20]


def test_restorer_batch_matches():
    rng = np.random.default_rng(5)
    codes = rng.integers(90, 140, size=(3, 400))
    batch = mn.restore_batch(codes, bl_thresh=6, gain=0x30)
    for row in range(3):
        assert list(batch[row]) == gp.restorer(list(codes[row]), 6, 0x30)[1]


def test_restorer_gain_saturates():
    d, r = gp.restorer([0] * 8 + [4095, 0], bl_thresh=16, gain=0xFF)
    assert d[8] == 32760
    assert r[8] == 127
    assert r[9] == 0


def test_restorer_takes_registers_at_cell_start():
    rng = np.random.default_rng(9)
    codes = list(rng.integers(100, 160, size=96))
    gain = lambda c: 0x10 if c == 0 else 0x30
    threshold = lambda c: 16 if c < 2 else 4
    d, r = gp.restorer(codes, threshold, gain)
    d_old, r_old = gp.restorer(codes, 16, 0x10)
    d_new, r_new = gp.restorer(codes, 16, 0x30)
    assert r[:32] == r_old[:32]
    assert r[32:64] == r_new[32:64]
    assert d[:64] == d_old[:64]
    assert d != d_old


# PEAK PICKER

def test_separation_tie_drops_candidate_one():
    assert gp.peak_picker((10, 100, 10, 110), True, 0, 32) == [True, False]
    assert gp.peak_picker((10, 100, 11, 110), True, 0, 32) == [False, True]
    assert gp.peak_picker((10, 100, 10, 132), True, 0, 32) == [True, True]


def test_picker_threshold_is_signed():
    assert gp.peak_picker((-100, 0, -128, 900), True, 0x80, 32) == [True, False]
    assert gp.peak_picker((5, 0, 9, 900), False, 0, 32) == [False, False]


# AMPLITUDE FIT AND RESIDUAL

TAPS = [0, 8192, 16384, 8192] + [0] * 12
WINDOW = [0, 50, 100, 50] + [0] * 12


def test_fit_alone():
    amplitude, saturated, rebuilt = gp.fitter(WINDOW, 200, [], TAPS, 14, 14)
    assert (amplitude, saturated) == (150, False)
    assert rebuilt[:5] == [0, 75, 150, 75, 0]


def test_fit_subtracts_later_pulse():
    known = [(202, [20, 40] + [0] * 14)]
    amplitude, _, _ = gp.fitter(WINDOW, 200, known, TAPS, 14, 14)
    assert amplitude == 110


def test_fit_subtracts_earlier_pulse():
    known = [(186, [0] * 14 + [7, 9])]
    amplitude, _, _ = gp.fitter(WINDOW, 200, known, TAPS, 14, 14)
    assert amplitude == 146


def test_fit_saturates_amplitude():
    amplitude, saturated, rebuilt = gp.fitter([32760] * 16, 0, [], [32767] * 16, 0, 14)
    assert (amplitude, saturated) == (32767, True)
    assert rebuilt[0] == 32767


def test_residual_against_known_pulses():
    known = [(200, [0, 75, 150, 75] + [0] * 12), (202, [20, 40] + [0] * 14)]
    residual, flag = gp.validator(WINDOW, 200, known, 99)
    assert residual == 25 + 70 + 65
    assert flag


# BANK AND EVENT LAYOUT

def zero_network():
    weights = {layer: np.zeros(shape, dtype=np.int64) for layer, shape in mn.SHAPES.items()}
    biases = {layer: np.zeros(gp.FILTERS[layer], dtype=np.int64) for layer in gp.FILTERS}
    return gp.Network(weights, biases, {layer: 0 for layer in gp.FILTERS})


def test_bank_layout():
    net = zero_network()
    net.w[2][3][13] = -5
    net.w[6][2][9] = 7
    net.b[6][2] = -2
    net.s[6] = 9
    words = net.to_bank()
    assert (words[3] >> 8 * 11) & 0xFF == 0xFB
    assert (words[60] >> 8 * 6) & 0xFF == 7
    assert (words[62] >> 16 * 10) & 0xFFFF == 0xFFFE
    assert (words[62] >> 217) & 31 == 9
    again = gp.Network.from_bank(words)
    assert again.w[2][3][13] == -5 and again.b[6][2] == -2 and again.s[6] == 9


def test_coarse_front_keeps_conv1_accumulators():
    net = mn.load_network("a")
    coarse = mn.coarse_front(net)
    assert coarse.s[1] == net.s[1] + 4 and coarse.s[2] == net.s[2] - 4
    assert (coarse.w[1] == net.w[1]).all() and (coarse.b[1] == net.b[1]).all()
    words = coarse.to_bank()
    assert (words[62] >> 192) & 31 == coarse.s[1]
    assert gp.Network.from_bank(words).s == coarse.s


def test_event_word():
    word = gp.event_word(3, 1023, -2, True, False, True)
    assert word == (3 * 1024 + 1023) | 0xFFFE << 45 | 1 << 61 | 1 << 63


# LAYERS AGAINST THE BATCH VERSION

def test_layers_match_batch_forward():
    rng = np.random.default_rng(3)
    net = mn.load_network("a")
    slots = 32 * 14
    codes = mn.adc_codes(rng, slots, mn.pulse_train(rng, slots, 1.0, (20, 110), first=10), 300, 1.5)
    codes = list(codes) + [int(codes[-1])] * 200
    _, layers = gp.run_channel(codes, 10, dict(gp.RESET_REGS), lambda c: net,
                               lambda c: np.zeros((32, 16), dtype=np.int64), lambda c: False, lambda c: False)
    r = np.array(layers["r"][:32 * 13]).reshape(1, 13, 32)
    batch = mn.integer_forward(net, r)[0]
    for c in range(10):
        assert tuple(batch[c]) == layers["y6"][c]


# BENCH CASES

def test_gaps_case_stamps_count_bit_16():
    case = gen_cases.run_gaps()
    wrapped = [word for _, cell, _, word in case.events if cell >= (1 << 16) // gp.CELL_SAMPLES]
    assert len(wrapped) >= 4
    assert all(word >> (16 + 5) & 1 for word in wrapped)


def test_ahb_errors_case_cuts_reads_with_core_resets():
    case = gen_cases.run_ahb_errors()
    reads = [at for at, kind, _, addr, *_ in case.ops
             if kind == gen_cases.READ and addr == gen_cases.REG["RES_THRESH"]]
    cuts = [cycle for cycle, kind, _ in case.resets if kind == 1]
    trials = {(at % 5, cycle - at) for cycle in cuts for at in reads if 8 <= cycle - at <= 10}
    assert len(trials) == len(cuts) == 12


def test_workload_case_has_the_four_state_setup():
    # The four-state run repeats this setup through the ports and judges the netlist by the case's events.
    case = gen_cases.run_workload()
    writes = [(addr, data) for _, kind, _, addr, _, data, _, _ in case.ops
              if kind == gen_cases.WRITE and addr >= gen_cases.REG["CTRL"]]
    assert writes == [(gen_cases.REG["CTRL"], 2), (gen_cases.REG["RES_THRESH"], 1200), (gen_cases.REG["CTRL"], 1)]
    assert case.banks[1] == gen_cases.bank_words("a")
    assert case.templates == gen_cases.templates_words()



@pytest.mark.parametrize("period_ns, half_ps", [(1.0, 501), (0.9079, 454), (0.908, 455), (0.9999, 500)])
def test_bench_half_period(period_ns, half_ps):
    assert gen_cases.bench_half_ps(period_ns) == half_ps


@pytest.mark.parametrize("position, period", [(49, 5), (50, 5), (51, 6), (52, 6)])
def test_request_in_cycle_51_waits_a_period(position, period):
    case = gen_cases.Case("sampling", 1)
    case.segment.t0 = 1000
    arrival = case.period_cycle(5, position)
    assert case.first_sampling(arrival, arrival, exact=True) == period


def test_take_cycle_follows_the_bench_clock():
    # At 908 ps the same start reaches the core in another cycle than at 1,002 ps.
    starts = range(35000, 35100)
    assert [gen_cases.take_cycle(at) for at in starts] == [gen_cases.take_cycle(at, 501) for at in starts]
    assert any(gen_cases.take_cycle(at, 454) != gen_cases.take_cycle(at, 501) for at in starts)


# THE CHECKS BITE

def half_down(acc, shift):
    if shift > 0:
        acc += (1 << (shift - 1)) - 1
    return acc >> shift


def test_mutated_rounding_is_caught(monkeypatch):
    monkeypatch.setattr(gp, "requantize", half_down)
    with pytest.raises(AssertionError):
        test_requantize_rounds_half_up(5, 1, 3)
    with pytest.raises(AssertionError):
        test_fit_subtracts_earlier_pulse()


@pytest.mark.xfail(strict=True, reason="wrong value on purpose")
def test_wrong_value_fails():
    assert gp.requantize(5, 1) == 2
