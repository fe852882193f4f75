# Gigha-PUR

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one 12-bit ADC stream at 500 MSa/s, finds pulses with a six-layer INT8 convolutional network over
32-sample cells, stamps each pulse to 1/32 sample, fits its amplitude against a stored template after the known
pulses are subtracted, flags fits whose residual is too large, and sends one 64-bit event word per pulse exactly
352 core cycles after the first sample of its cell. A 32-bit AHB-Lite port on its own 400 MHz clock loads weights,
templates and thresholds, and reads back the event count. The block is hardened flat in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) with five SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed layout of release 2.0, which release 2.1 keeps but for 30 nets (signal wiring; weight banks flush with the west edge with the
sample bus between them, history banks and template store east, events leave on the east edge). Its 432 spare
cells stand in 36 clusters, framed in a picture of their own:

![spare cells](runs/spares.png)

ECO 2's change, with its used spares highlighted and its new nets in cyan (`runs/eco.rst`):

![ECO 2](runs/eco2.png)

## Releases

| release | commit | what it is |
|---|---|---|
| 2.1 | `bb402e8` | release 2.0 with `STATUS.COUNT_WRAP` (bit 5, a sticky flag that `EVENT_COUNT` has wrapped), added by ECO 2 in the metal layers alone from 12 of release 2.0's spare cells: 0 cells added, removed, resized or moved, 30 nets rerouted on M2 to M7 and V1 to V6, 29.85 mW in the streaming window |
| 2.0 | `0b484c6` | the second revision, laid out again from RTL with `EVENT_COUNT` in the sources, 432 spare cells, and the hold buffers cut at their causes: 1,211 hold buffers and delay cells against 8,524, 29.84 mW in the streaming window, the outline, pins and pin order of release 1.3 |
| 1.3 | `a761f26` | release 1.2 with the read-only register `EVENT_COUNT` at 0xC24, added by a functional ECO on release 1.2's routed layout: 255 cells added, none moved or removed, 30.27 mW in the streaming window |
| 1.2 | `b3b3fde` (layout first built by `c078c48`) | release 1.1 with the MAC lanes, idle registers and the fitter gated for streaming: 30.3 mW in the workload's streaming window at TT, against a 26.0 mW goal that is missed and open; 20.4 mW over the whole run |
| 1.1 | `0d957e3` | release 1.0 with the SRAM clocks and idle registers gated: 22.3 mW over the whole workload run at TT (33.8 mW in its streaming window) |
| 1.0 | `349073e` | the first signed-off block: 37.7 mW over the whole workload run at TT |

Release 2.1 is the current release. `make` builds it as release 2.0 and its ECO: the stages below rebuild release
2.0's routed layout from the unchanged sources (DEF md5 `f4a09762`), and `make eco` applies the patches in `eco/`
(RTL, model and case generator, bench) to a copy of the sources and the metal-only ECO stages to a copy of the
database (ECO DEF md5 `acd08d0e`): the logic change is derived from the patched copy's netlist, mapped onto the
spares of the clusters nearest the change, connected, and routed in a session that holds every other wire
(`doc/plan.rst`, ECO 2; `runs/eco.rst`). `signoff/gigha_pur_eco2.toml` signs it off with the same limits, a
[frozen] table that keeps release 2.0's base layers, pins, pin order, outline, clock tree and power layers, and goals
on setup, power and cell area. The hand-off views come from the ECO database; the netlist has no `assign` statement
and the timing models carry `scan_en`'s setup and hold. Release 2.0 stays built and signed off beside it, with its
own views in `views/2.0`.

Release 2.0 drops into release 1.3's slot with the same outline, pins and pin order, clocks, port budgets, latency,
register map and function. It folds ECO 1 into `rtl/`, `model/`, `tb/` and `tests/cases/`, so the bench and cases
are release 1.3's, and proves the event counter for every bit and across its wrap (`make counter-proof`). The
layout is built again from RTL: the SRAMs are clocked 52 to 107 ps ahead of the registers at SS, the chains are
stitched again on the clock tree by leaf, scan hops that still miss get one delay cell, the tree is balanced to a
20 ps bound with buffers sized by load, the wall of the even history bank and template store keeps a 6 um west halo,
and 432 spare cells are placed after global placement, tied, fixed and checked (`doc/plan.rst`, Release 2.0;
`runs/hold.rst`, `runs/congestion.rst`). The sign-off configuration `signoff/gigha_pur.toml` is release 2.0's, with
goals on streaming power (at most 30.27 mW), setup (at least +20 ps) and cell area (at most 11,400 um2), and a
[frozen] table that holds the pins, pin order and outline to release 1.3's routed DEF through a committed extract
(`signoff/release_1_3_pins.def`). The figures below come from the sign-off with `--record` of the release layout
(routed DEF md5 `f4a09762`). Release 2.0 is commit `0b484c6`: `make signoff SIGNOFF_FLAGS=--release` from a fresh
clone of it with an empty `build/` rebuilt that layout bit for bit and ended in SIGNOFF PASS with every project check
passing, and `make handoff` exited 0 with views byte-equal to `views/` (`runs/signoff.rst`, Release 2.0). Later
commits add the release-run record and notes only.

Each release builds from its own commit. Check it out beside this one, give it an empty `build/` (a link to a
folder of its own under `/var/cache` serves) and run its own sign-off target; its README says what that builds:

    git worktree add ../gigha_pur-1.3 a761f26
    cd ../gigha_pur-1.3 && mkdir -p /var/cache/gigha_pur-1.3 && ln -s /var/cache/gigha_pur-1.3 build
    make signoff SIGNOFF_FLAGS=--release

Release 1.3's commit rebuilds release 1.2's routed layout (md5 `a74ae560`) and applies ECO 1 to it (ECO DEF md5
`d6179b92`), with the ECO's patches in `eco/` and its configuration `signoff/gigha_pur_eco1.toml`. Releases 1.2
(`b3b3fde`), 1.1 (`0d957e3`) and 1.0 (`349073e`) build their own layouts the same way (md5 `a74ae560`, `67950c6d`
and `7cd80210`).

## Targets and results

| target | specification | release 2.1 (ECO sign-off with `--record`, DEF `acd08d0e`) | release 2.0 (sign-off with `--record`, DEF `f4a09762`) | release 1.3 (ECO sign-off, `3dc02e8`) | release 1.2 (release run, `b3b3fde`) | release 1.1 (`0d957e3`) | release 1.0 (`349073e`) | from |
|---|---|---|---|---|---|---|---|---|
| power, streaming | 26.0 mW or less in the workload's streaming window at TT, 11.8 mW of specified SRAM power counted (from release 1.2) | 29.85 mW (ECO goal at most 29.90 mW, met); the 26.0 mW goal of release 1.2 stays missed | 29.84 mW (goal at most 30.27 mW, met); the 26.0 mW goal of release 1.2 stays missed | 30.27 mW (the ECO's goal: at most 30.40 mW, met); the frozen design's miss stays open | 30.26 mW, missed (open); 30.87 mW in the pileup run's streaming window | 33.78 mW; 33.76 mW | not measured | sign-off, `runs/power.rst` |
| power, whole run | 22.3 mW or less over the whole workload run at TT (release 1.1's figure) | not measured again | not measured again | not measured again | 20.43 mW; 15.48 mW while configuring | 22.27 mW; 16.45 mW | 37.7 mW | sign-off, `runs/power.rst` |
| core clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +28.1 ps at SS (ECO goal at least 20 ps) | setup slack +28.1 ps at SS (goal at least 20 ps; +280 ps TT, +326 ps FF) | setup slack +27.8 ps at SS (ECO goal at least 20 ps) | setup slack +27.8 ps at SS (+300 ps TT, +352 ps FF) | +37.9 ps | +37.3 ps | sign-off |
| hold | met at FF, 8 ps uncertainty | +8.2 ps at FF | +8.2 ps at FF | +8.1 ps at FF | +8.3 ps at FF | +7.6 ps | +8.5 ps | sign-off |
| fabric clock | 400 MHz | met in func and shift | met in func and shift | met in func and shift | met in func and shift | met | met | sign-off |
| latency | 352 cycles on every event | 352 min, 352 max over the 12 runs of the patched bench, RTL and netlists | 352 min, 352 max over the 12 bench runs, RTL and netlists | 352 min, 352 max over the 12 runs of the patched bench, RTL and netlists | 352 min, 352 max over 12 bench runs, RTL and netlists | the same | the same | sign-off bench and gatesim |
| throughput | 500 MSa/s or more | 500 MSa/s in steady state | 500 MSa/s in steady state | 500 MSa/s in steady state | 500 MSa/s in steady state | the same | the same | workload bench run |
| port budgets | 380 ps in, 500 ps out, 1.1 ns AHB-Lite | met, port registers 7.8 ps from the mean clock | met, port registers 7.8 ps from the mean clock | met, port registers 15.8 ps from the mean clock | met, port registers 15.4 ps from the mean clock | met, 15.9 ps | met, 6.6 ps | sign-off |
| IR drop | 2% per rail | 0.63% (4.4 mV) in the streaming window | 0.63% (4.4 mV) in the streaming window | 0.63% in the streaming window | 0.63% (4.4 mV) in the streaming and pileup windows, static, SRAM power as specified | 0.72% at its streaming power | 0.73% | sign-off, `runs/power.rst` |
| SLVT share | at most 28% of cells | release 2.0's cells | 10.1% | 9.8% | 9.8% | 10.1% | 8.9% | `make targets` |
| utilization, outline | 54%, 2:1, die area 32,400 to 32,480 um2 | 51.8%, release 2.0's cells, outline, pins and pin order (sign-off `frozen`) | 51.8%, release 1.3's outline, pins and pin order (sign-off `frozen`) | 53.5%, release 1.2's outline and pins | 53.4%, core 248.4 x 124.2 um, die 252.72 x 128.52 um (32,479.6 um2), release 1.0's pins | 53.0%, the same | 53.6%, the same | sign-off |
| cells | about 50,000 planned, 100,000 ceiling | 66,062 after synthesis of the patched copy, 72,058 placed, 0 added, removed, resized or moved, 12 spares used, cell area 11,001 um2 | 66,240 after synthesis, 72,058 placed (432 of them spares), cell area 11,001 um2 (goal at most 11,400) | 66,041 after synthesis of the patched copy, 78,306 placed, 255 added by the ECO | 65,866 after synthesis, 78,051 placed (planned size corrected to 67,000) | 66,085 and 76,173 | 66,735 and 77,981 | sign-off |
| routing | M2 to M7 signal, M8 and M9 power | 30 nets rerouted with every other wire held, 0 router and DRC violations | no global route overflow, 0 router and DRC violations | no overflow in the ECO's incremental global routes, 0 router and DRC violations | no global route overflow, 0 router violations, 0 DRC violations | the same | the same | flow and sign-off |
| modes | functional and scan shift, full scan, clock gating | the same 16 chains; the flag flop is off the chains; shift simulated through every chain | 16 chains, 11,700 flops (773 or 774 per `clk` chain), shift simulated through every chain, 75 clock gates | 16 chains, 11,702 flops (chain 8: 802), shift simulated through every chain, 75 clock gates | 16 chains, 11,670 flops, shift simulated through every chain, 74 clock gates | 11,662 flops, 82 gates | 11,657 flops, 35 gates | `make scan-sim`, sign-off |
| cloning | high-fanout registers cloned from placed timing, equivalence held | the ECO netlist, copies folded and the spare flop named after its register, proved equal to the patched RTL | cloned again from the placed timing (8 registers), proved equal to the RTL after folding the copies | the ECO netlist, its copies folded, proved equal to the patched RTL | the cloned netlist proved equal to the RTL after folding the copies | the same | the same | `make equivalence-clone` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (patched RTL and bench) | 28 of 30, 19 of 20 (the counter's drawn mutant caught) | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | 99.8% of lines, 98.9% of branches | 99.8% of lines, 98.9% of branches | 99.8% of lines, 98.9% of branches | 99.8%, 99.1% | the same | sign-off |

Clock insertion is the mean arrival of the triggering edge over `clk`'s registers at SS, and skew the latest minus
the earliest of those arrivals, both as the sign-off defines them: 286.4 ps and 17.9 ps in release 2.0, whose tree
is balanced to a 20 ps bound and whose SRAMs are clocked 52 to 107 ps ahead of that mean, 240.8 ps and 39.9 ps in
release 1.3, whose new
clock gate delays the counter's flops, 240.0 ps and 25.1 ps in release 1.2, 250.9 ps
and 30.2 ps in release 1.1, 228.3 ps and 20.8 ps in release 1.0. `make targets` measures both the same way
(`doc/integration.rst`, Clocks).

Figures that touch the SRAM macros (their timing, power and the IR drop) are estimates, because the kit's views of
the macros are typical only.

## Hand-off views

`make handoff` writes these into `build/handoff/` (sizes from release 2.0). The abstract, both timing models and the
spares' list are also committed in `views/`.

| file | bytes | contents |
|---|---|---|
| `gigha_pur.gds` | 131,437,764 | routed layout with the kit's cell layouts; the SRAMs as their LEF abstracts |
| `gigha_pur.lef` | 43,159 | abstract: outline, 266 signal pins where release 1.0 has them, VDD and VSS on M9, obstructions on M1 to M9; byte-equal to release 1.3's |
| `gigha_pur_ss.lib`, `gigha_pur_ff.lib` | 692,653 and 707,241 | timing models at SS and FF |
| `gigha_pur.v` | 9,576,720 | routed netlist with clock tree, scan chains and spare cells, without fill and tap cells |
| `gigha_pur.spef` | 92,031,768 | parasitics of the routed layout |
| `gigha_pur_func_ss.sdc`, `gigha_pur_func_ff.sdc` | 4,633 and 4,624 | functional constraints with plain port delays |
| `gigha_pur_shift_ss.sdc`, `gigha_pur_shift_ff.sdc` | 5,470 and 5,460 | scan shift constraints with plain port delays, `scan_en` held at the scan flops |
| `gigha_pur_spares.txt` | 30,814 | every spare and tie cell with its master, place, orientation and cluster |

The integration notes (`doc/integration.rst`) give pins, power, clocks, resets, software, scan, the spares and what is
estimated.

## What is closed and what is open

The figures below come from the sign-off with `--record` of release 2.1's ECO layout (DEF md5 `acd08d0e`, commit
`bb402e8`), of release 2.0's layout (routed DEF md5 `f4a09762`) and the project's checks of the same builds, unless
they name another run. The release run of `bb402e8` is in `runs/signoff.rst` (Release 2.1).

Closed:

- Release 2.1 (`doc/release.rst`, Release 2.1): `STATUS.COUNT_WRAP` by a metal-only ECO from the spares, with
  0 cells added, removed, resized or moved, 30 nets rerouted, M2 to M7 and V1 to V6 changed and M1, M8, M9 and V8
  kept (sign-off `frozen`), setup +28.1 ps, hold +8.2 ps, 29.85 mW (goal at most 29.90 mW). The ECO netlist proved
  equal to the patched RTL (`make eco-equivalence`), and the proof rejecting a copy without the join's routed read
  path (`make eco-equivalence-fails`, INCONCLUSIVE after 16 minutes, run outside `make signoff`).
- The flag proved at the register block's ports for steps of one and two words, the wrap winning over a clear,
  `rst` clearing it and no `hresetn` reaching it but through transfers, with failing copies (`make counter-proof`,
  `make counter-proof-fails`, in CI); the patched bench checking bit 5 in every `STATUS` read and `SAMPLE_GAP` after
  a write of 1 to bit 5, with failing copies (`make count-wrap-bench-fails`, in CI); the wrap reached through the
  AHB-Lite port on the routed ECO netlist and missed on release 2.0's (`make count-wrap-gatesim`,
  `make count-wrap-gatesim-fails`).
- The spares check lists the 12 used spares with their nets and checks the 420 others as before, with failing cases
  for an unused spare with a connected output and a used spare missing from the list (`tests/test_check_spares.py`).
- The hand-off netlist joins no port by an `assign` statement, and the timing models carry `scan_en`'s setup and
  hold to `clk` and `hclk`; `make check-views` checks both and `make check-views-fails` shows each check failing.
  These replace release 2.0's rule for `scan_en`, which was drawn from SDCs that hold the SE pins and understated
  the need (about 317 ps at SS, not 110 ps; `doc/integration.rst`, Scan).
- The plan of ECO 2 reviewed with eight findings, each with its fix or reason and covering run (Design review, W1 to
  W8). The locked bench reads `tests/cases/` again.
- Release 2.0 (`doc/release.rst`, Release 2.0): ECO 1 folded into the sources, with `signoff lock` holding the bench
  and the thirteen cases to release 1.3's. The event counter proved at the register block's ports for every bit and
  across the wrap at 2^32, cleared by `rst_n` and kept through `hresetn` alone, and the proof failing a carry that
  stops at bit 8 and a saturating count (`make counter-proof`, `make counter-proof-fails`, in CI; Design review, E12).
- Hold buffers counted by the endpoint each serves on release 1.3 (`scripts/hold_buffers.py`, `runs/hold.rst`) and
  cut at their causes: SRAM clock offsets, chains ordered by clock leaf, one delay cell on a hop that still misses,
  a balanced tree. 1,211 hold buffers and delay cells against 8,524, under the bound of 4,000 in `make targets`.
- The hand-off shift SDCs meet `scan_en`'s hold into the SRAMs at SS and FF (release 1.3 missed by 40.1 ps at FF).
- Clock skew over `clk`'s registers 17.9 ps at SS (bound 30 ps in `make targets`; release 1.3: 39.9 ps), port
  registers within 7.8 ps of the mean.
- 432 spare cells in 36 clusters, placed, fixed, tied and outside the chains and the clock tree, checked by
  `make check-spares` (in CI on the placed layout and in `make signoff` on the routed one), whose failure cases are
  in `tests/test_check_spares.py`; listed in `views/gigha_pur_spares.txt`, leaking about 0.5 uW at TT.
- The pins, pin order and outline equal release 1.3's: the sign-off's `frozen` check against the committed extract of
  release 1.3's routed DEF, and `make pins-compare` against it.
- Global routing has no overflow at the flow's settings, at a placement density of 0.64 and at seed 5, and the wall
  beside the template store no longer overflows (`runs/congestion.rst`).
- Cloning redone from release 2.0's placed timing (`runs/clone.rst`, Release 2.0), the cloned netlist proved equal to
  the RTL after folding (`make equivalence-clone`).
- The plan of release 2.0 reviewed before its layout was settled, with eleven findings, each with its fix and
  covering run or test (`doc/design_review.rst`, V1 to V11).
- Carried from earlier releases: the specification, interface, review tables and verification note; the bit-exact
  model and the cases; the clock-gating test; the `swap_shift` and `lane_one` cases; the four-state run and the scan
  shift simulation of the routed netlist; the hand-off views and their checks.

Open:

- Global routing margin at other seeds: seeds 2, 3 and 4 overflow by 9, 1 and 1 tracks in the first global route,
  at x 43 to 98 um, along the way of the template store's 64-bit read word to the register block and east of the
  channel between the weight banks (`runs/congestion.rst`). A register stage beside the store was not tried.
- The SRAM clock offsets follow the tree's shape (52 to 107 ps at SS and 31 to 67 ps at FF on the sign-off's
  extraction), and the flow enforces no window on them; the template store's write data still take 6 hold buffers
  (Design review, V3).
- The flag's flop is off the scan chains, so its next-state gates are untested by single-capture patterns and
  pattern generation must model it as a non-scan register (`doc/integration.rst`, Scan).
- The hand-off shift SDCs hold the scan flops' SE pins and leave `scan_en` into them untimed; a chip that times
  shift on the netlist must give `scan_en` an input delay of at least the models' hold (`doc/integration.rst`, Scan).
- The sign-off's `equiv` on the ECO proves conv1's product registers only slowly (671 s alone); the whole run with
  `--record` left 53 of them undecided before the configuration got `patience = 3`.
- The ECO flow does not write the slack change of every endpoint against release 2.0 (Design review, W4), and the
  new wires' antennas are not checked (the kit's LEF has no rules).
- Release 2.1's abstract holds release 2.0's pins and shapes but lists the supply pins first, so it is no longer
  byte-equal to release 1.3's (the `frozen` check and `make pins-compare` pass).
- Release 1.2's streaming goal of 26.0 mW stays missed: release 2.0 draws 29.84 mW and release 2.1 29.85 mW in the window. Release 1.2's four
  levers and their limits are in `runs/power.rst`; a further recovery needs a change to the engine's schedule.
- Three mutants survive the sign-off's draw on release 2.0's RTL, the same as in releases 1.2 and 1.3: `c1_valid` in a
  conv1 row write (argued, not proved), the reset value of `fetch_read` (caught by `make gating-sim`), and
  `load_taps` (proved equivalent by `make mutant-proof`). None lies in the counter or its decode, and the one mutant
  drawn in the counter's gate enable was caught (`doc/verification.rst`, Mutants).
- The proof of the cloned netlist rests on the folding script's structural check; the checker alone ends
  inconclusive on the cloned netlist (`runs/clone.rst`).
- Estimates: SRAM timing, power and IR rest on typical-only macro views; DRC ran on a sample of the die's windows;
  LVS traced metal and vias without device extraction (no ASAP7 deck).
- No limit was found to misstate the specification. `signoff/pending` is empty.

## Using the repository

The tools the project needs are the installed sign-off command `signoff`, which is the project's sign-off, the
team's synthesis, layout, simulation and equivalence tools (`tools/README.rst` names them, with versions), OpenROAD
and OpenSTA for pictures and the view checks, KLayout's Python module, Verilator, and Python 3 with NumPy and
pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests (the project's own checks among them: hold census, pin extract, spares, targets),
`signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants`, the ECO copy's
`signoff run signoff/gigha_pur_eco2.toml --only design,bench` (patches applied to a copy), the bench's failure cases
for the event counter and the wrap flag, the counter's and the flag's proofs and their failure cases, the clock-gating test of the RTL, the `swap_shift` and `lane_one` cases, the flow through placement and register cloning
(which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence checks of the placed and the cloned netlists against the RTL, `signoff --early` on the
placed DEF, the floorplan and scan check, the spares check on the placed layout, the scan shift simulation and the four-state run of the cloned netlist,
and the target check's own failure case. Each of the project's checks is also run on a bad input and must reject it.

The bench, which the lock keeps, reads its cases from `tests/cases/`; the ECO's patched bench reads its own from
`build/eco/src/tests/cases/`.

`make signoff` rebuilds release 2.0 to the GDS, ECO 2 on it and both sets of hand-off views, runs the whole sign-off
of `signoff/gigha_pur.toml` followed by release 2.0's checks (scan shift simulation, four-state run, targets, spares
check, the cloned netlist's equivalence and its failure cases, pin comparison), then the whole sign-off of
`signoff/gigha_pur_eco2.toml` followed by the same checks on the ECO netlist (the spares check against the used-spare
list), the ECO netlist's equivalence with the patched RTL and the gate-level wrap run and its failure case, and last
the view checks of release 2.1's hand-off and their failure cases (`runs/signoff.rst` gives its time and memory). Other targets: `make synth`, `make place`, `make clone`,
`make cts`, `make route`, `make gds`, `make handoff`, `make views`, `make check-views`, `make equivalence`,
`make equivalence-clone`, `make early`, `make scan-sim`, `make four-state`, `make targets`, `make derate-probe`,
`make congestion-map`, `make mutant-proof`, `make counter-proof`, `make event-count-fails`, `make check-spares`,
`make spares-power`, `make pins-compare`, `make pins-extract`, `make eco`, `make eco-source`, `make eco-equivalence`, `make shift-figures`, `make gating-sim`, `make swap-shift-sim`, `make lane-one-sim`,
`make duty-windows`, `make macro-paths`, `make vt-probe`, `make pictures`, `make clean`. Every stage writes its
checkpoint to `build/flow/`, and every ECO stage to `build/eco/`, and is redone only when its inputs' content
changes. `make eco` applies the patches in `eco/` and the metal-only stages to release 2.0's routed database, after it
checks that the stages rebuilt that database's DEF (md5 `f4a09762`). Also: `make eco-equivalence-fails`, `make
count-wrap-gatesim`, `make count-wrap-gatesim-fails`, `make count-wrap-bench-fails`, `make bench-eco`, `make
handoff-2.0`, `make views-2.0`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration and release notes |
| `rtl/` | one module per file, top `gigha_pur`, release 1.3's RTL with `EVENT_COUNT` |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `model/` | reference model, network generator, case generator |
| `tests/` | model tests, the bench cases, the scan and four-state benches of the netlist, the clock-gating test, the mutant and counter proofs, the project checks' test inputs |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one layout script per stage, and the hand-off and view-check scripts |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `scripts/` | floorplan, view and target checks, netlist helpers, hand-off SDC writer, congestion map |
| `views/` | the committed abstract, timing models and spares' list of release 2.1, generated by `make handoff`; release 2.0's in `views/2.0` |
| `eco/` | ECO 2's patches to the RTL, model and case generator, and bench, which `make eco` applies to a copy |
| `signoff/` | sign-off configuration, the locked limits and the extract of release 1.3's pins |
| `runs/` | run table, run records and the layout pictures |
