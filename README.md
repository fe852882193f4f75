# Gigha-PUR

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one 12-bit ADC stream at 500 MSa/s, finds pulses with a six-layer INT8 convolutional network over
32-sample cells, stamps each pulse to 1/32 sample, fits its amplitude against a stored template after the known
pulses are subtracted, flags fits whose residual is too large, and sends one 64-bit event word per pulse exactly
352 core cycles after the first sample of its cell. A 32-bit AHB-Lite port on its own 400 MHz clock loads weights,
templates and thresholds. The block is hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with five SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed layout of release 1.2 (signal wiring; weight banks flush with the west edge with the
sample bus between them, history banks and template store east, events leave on the east edge).

## Releases

| release | commit | what it is |
|---|---|---|
| 1.3 | `a761f26` | release 1.2 with the read-only register `EVENT_COUNT` at 0xC24, added by a functional ECO on release 1.2's routed layout: 255 cells added, none moved or removed, 30.27 mW in the streaming window |
| 1.2 | `b3b3fde` (layout first built by `c078c48`) | release 1.1 with the MAC lanes, idle registers and the fitter gated for streaming: 30.3 mW in the workload's streaming window at TT, against a 26.0 mW goal that is missed and open; 20.4 mW over the whole run |
| 1.1 | `0d957e3` | release 1.0 with the SRAM clocks and idle registers gated: 22.3 mW over the whole workload run at TT (33.8 mW in its streaming window) |
| 1.0 | `349073e` | the first signed-off block: 37.7 mW over the whole workload run at TT |

Release 1.3 is commit `a761f26`. Its figures below come from the ECO's sign-off of commit `3dc02e8`, whose layout
the release run of `a761f26` rebuilt bit for bit (ECO DEF md5 `d6179b92`) with the same figures. It adds `EVENT_COUNT`, the count of
event words sent since the core reset ended (`doc/interface.rst`), which the readout software uses to measure rates
and to check that no word is lost. The change came after release 1.2's layout was frozen, so make builds it in two
steps: the stages below rebuild release 1.2's routed database from the frozen RTL and scripts, and `make eco` checks
that DEF against release 1.2's md5 (`a74ae560`), applies the patches in `eco/` to a copy of the sources in
`build/eco/src`, synthesises the copy, derives the functional patch (`scripts/eco_patch.py`) and runs six stages on
the routed database, each with its checkpoint in `build/eco/` (`doc/plan.rst`, ECO 1; `runs/eco.rst`). The ECO has
its own sign-off configuration, `signoff/gigha_pur_eco1.toml`, with the same limits, a [frozen] table that keeps
release 1.2's placement, pins, pin order, outline and clock tree, and goals on the added cells, setup slack and
streaming power. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of `a761f26` with an empty `build/`
rebuilt release 1.2's DEF unchanged, and the ECO's configuration ended in SIGNOFF PASS under the release bars, with
every project check passing; the frozen design's configuration, `signoff/gigha_pur.toml`, ended as release 1.2's did,
in SIGNOFF FAIL on its listed power goal alone. `make handoff` exited 0 (`runs/signoff.rst`, Release 1.3). The
hand-off views in `views/` are release 1.3's. Later commits add notes only.

Release 1.2 is commit `b3b3fde`. From this release the signed-off power figure is the workload run's streaming
window, from the edge that captures the first sample (21,384.2 ns) to the end of the run (`doc/plan.rst`, Power at
the operating point), and the whole run, the pileup run's streaming window and the configuration phase are judged
beside it (`signoff/windows/`). Release 1.1 draws 33.8 mW in the streaming window. Gates on zero activations in the
MAC lanes, on idle load-enable registers and on the fitter's work for cells without an accepted candidate, and
larger clock leaf clusters bring it to 30.3 mW (`runs/power.rst`), which misses the 26.0 mW goal by 4.3 mW. That
miss is listed in `signoff/pending` with what limits it. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone
of `b3b3fde` with an empty `build/` rebuilt every stage and ended in SIGNOFF FAIL on that goal alone: 28 checks
passed, `record` held every committed figure, and the project's own checks all passed. `make handoff` then exited 0
(`runs/signoff.rst`, Release 1.2; changes, figures and known limitations in `doc/release.rst`). The clock, the
outline, the pins, the function and every other target are those of release 1.1. The release run was repeated on a
newly installed machine with the same routed layout (md5 `a74ae560`) and the same verdicts. Later commits add tests
(the start-state and duty checks of `make gating-sim`, `make lane-one-sim`, `make environment-sim`, the mutant
proof's harness), a simulator option in `tools/` and notes; they change no RTL, constraint or layout script.

Release 1.1 is commit `0d957e3`, signed off with SIGNOFF PASS under the release bars with its whole-run power
figure. A fresh clone of it rebuilt the same layout (md5 `67950c6d`) and passed again on the new machine
(`runs/signoff.rst`). Release 1.0 is commit `349073e`, whose clean checkout also builds and signs off
(`runs/signoff.rst`, Release 1.0 rebuilt, which also ran again on the new machine with the same layout).

## Targets and results

| target | specification | release 1.3 (ECO sign-off, `3dc02e8`) | release 1.2 (release run, `b3b3fde`) | release 1.1 (`0d957e3`) | release 1.0 (`349073e`) | from |
|---|---|---|---|---|---|---|
| power, streaming | 26.0 mW or less in the workload's streaming window at TT, 11.8 mW of specified SRAM power counted (from release 1.2) | 30.27 mW (the ECO's goal: at most 30.40 mW, met); the frozen design's miss stays open | 30.26 mW, missed (open); 30.87 mW in the pileup run's streaming window | 33.78 mW; 33.76 mW | not measured | sign-off, `runs/power.rst` |
| power, whole run | 22.3 mW or less over the whole workload run at TT (release 1.1's figure) | not measured again | 20.43 mW; 15.48 mW while configuring | 22.27 mW; 16.45 mW | 37.7 mW | sign-off, `runs/power.rst` |
| core clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +27.8 ps at SS (ECO goal at least 20 ps) | setup slack +27.8 ps at SS (+300 ps TT, +352 ps FF) | +37.9 ps | +37.3 ps | sign-off |
| hold | met at FF, 8 ps uncertainty | +8.1 ps at FF | +8.3 ps at FF | +7.6 ps | +8.5 ps | sign-off |
| fabric clock | 400 MHz | met in func and shift | met in func and shift | met | met | sign-off |
| latency | 352 cycles on every event | 352 min, 352 max over the 12 runs of the patched bench, RTL and netlists | 352 min, 352 max over 12 bench runs, RTL and netlists | the same | the same | sign-off bench and gatesim |
| throughput | 500 MSa/s or more | 500 MSa/s in steady state | 500 MSa/s in steady state | the same | the same | workload bench run |
| port budgets | 380 ps in, 500 ps out, 1.1 ns AHB-Lite | met, port registers 15.8 ps from the mean clock | met, port registers 15.4 ps from the mean clock | met, 15.9 ps | met, 6.6 ps | sign-off |
| IR drop | 2% per rail | 0.63% in the streaming window | 0.63% (4.4 mV) in the streaming and pileup windows, static, SRAM power as specified | 0.72% at its streaming power | 0.73% | sign-off, `runs/power.rst` |
| SLVT share | at most 28% of cells | 9.8% | 9.8% | 10.1% | 8.9% | `make targets` |
| utilization, outline | 54%, 2:1, die area 32,400 to 32,480 um2 | 53.5%, release 1.2's outline and pins | 53.4%, core 248.4 x 124.2 um, die 252.72 x 128.52 um (32,479.6 um2), release 1.0's pins | 53.0%, the same | 53.6%, the same | sign-off |
| cells | about 50,000 planned, 100,000 ceiling | 66,041 after synthesis of the patched copy, 78,306 placed, 255 added by the ECO | 65,866 after synthesis, 78,051 placed (planned size corrected to 67,000) | 66,085 and 76,173 | 66,735 and 77,981 | sign-off |
| routing | M2 to M7 signal, M8 and M9 power | no overflow in the ECO's incremental global routes, 0 router and DRC violations | no global route overflow, 0 router violations, 0 DRC violations | the same | the same | flow and sign-off |
| modes | functional and scan shift, full scan, clock gating | 16 chains, 11,702 flops (chain 8: 802), shift simulated through every chain, 75 clock gates | 16 chains, 11,670 flops, shift simulated through every chain, 74 clock gates | 11,662 flops, 82 gates | 11,657 flops, 35 gates | `make scan-sim`, sign-off |
| cloning | high-fanout registers cloned from placed timing, equivalence held | the ECO netlist, its copies folded, proved equal to the patched RTL | the cloned netlist proved equal to the RTL after folding the copies | the same | the same | `make equivalence-clone` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.8% of lines, 98.9% of branches | 99.8% of lines, 98.9% of branches | 99.8%, 99.1% | the same | sign-off |

Clock insertion is the mean arrival of the triggering edge over `clk`'s registers at SS, and skew the latest minus
the earliest of those arrivals, both as the sign-off defines them: 240.8 ps and 39.9 ps in release 1.3, whose new
clock gate delays the counter's flops, 240.0 ps and 25.1 ps in release 1.2, 250.9 ps
and 30.2 ps in release 1.1, 228.3 ps and 20.8 ps in release 1.0. `make targets` measures both the same way
(`doc/integration.rst`, Clocks).

Figures that touch the SRAM macros (their timing, power and the IR drop) are estimates, because the kit's views of
the macros are typical only.

## Hand-off views

`make handoff` writes these into `build/handoff/` (sizes from release 1.2). The abstract and both timing models are
also committed in `views/`.

| file | bytes | contents |
|---|---|---|
| `gigha_pur.gds` | 134,738,908 | routed layout with the kit's cell layouts; the SRAMs as their LEF abstracts |
| `gigha_pur.lef` | 43,159 | abstract: outline, 266 signal pins where release 1.0 has them, VDD and VSS on M9, obstructions on M1 to M9 |
| `gigha_pur_ss.lib`, `gigha_pur_ff.lib` | 721,429 and 704,513 | timing models at SS and FF |
| `gigha_pur.v` | 9,960,825 | routed netlist with clock tree and scan chains, without fill and tap cells |
| `gigha_pur.spef` | 96,223,335 | parasitics of the routed layout |
| `gigha_pur_func_ss.sdc`, `gigha_pur_func_ff.sdc` | 4,623 each | functional constraints with plain port delays |
| `gigha_pur_shift_ss.sdc`, `gigha_pur_shift_ff.sdc` | 5,366 each | scan shift constraints with plain port delays, `scan_en` held at the scan flops |

The integration notes (`doc/integration.rst`) give pins, power, clocks, resets, software, scan and what is
estimated.

## What is closed and what is open

The figures below come from the release run of commit `b3b3fde` unless they name another run; those of release
1.3 come from the ECO's sign-off of commit `3dc02e8`.

Closed:

- Release 1.3's ECO (`doc/release.rst`, Release 1.3): the register and its counting rule in the interface, the ECO's
  plan (`doc/plan.rst`, ECO 1) and its review with twelve findings, each with its fix and covering run or test
  (`doc/design_review.rst`, E1 to E12; E12 is open below). `make eco` rebuilds release 1.2's routed DEF with its md5
  (`a74ae560`) before it patches it. The ECO's sign-off (`signoff/gigha_pur_eco1.toml`) passed every check with its
  goals met: 255 cells added, none removed, resized or moved, setup +27.8 ps, 30.27 mW. The routed ECO netlist is
  proved equal to the patched RTL (`make eco-equivalence`), and its chains shift and its four-state run passes.
  The patched bench checks every count read exactly from the ports, and fails a counter that counts two words of
  one cycle as one and a slave that still refuses 0xC24 (`make eco-bench`, `make eco-bench-fails`, both in CI).
- The hand-off netlist's shift figures and the clock gates whose arcs a held `scan_en` disables, measured on release
  1.3 (`make shift-figures`, `doc/integration.rst`, Scan).

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the review tables (`doc/design_review.rst`) and
  the verification note (`doc/verification.rst`).
- Bit-exact reference model (`model/`) with its own tests, the network and template generator, and the bench cases
  in `tests/cases/`. The testbench and its twelve runs are those of release 1.0; the `swap_shift` and `lane_one`
  cases run on the same bench in targets of their own.
- RTL of every unit at full size (`rtl/`), frozen at commit `9349551` and changed since for power only (release 1.1's
  gates; release 1.2's lane groups, idle-register gates and `fit_live`, commit `80aeff5`), with every latency at 352
  cycles and the locked bench unchanged.
- Constraints for the func and shift modes, and the flow from synthesis to GDS: floorplan, power grid, pins, scan,
  placement, high-fanout register cloning, clock tree with the SRAM clock gates on the register tree, hold repair,
  routing and fill (`runs/`).
- Power measured in four windows (the workload's streaming window, signed off; the pileup run's streaming window;
  configuration; the whole run) for release 1.1 and release 1.2, with the per-macro and per-unit parts, the chip
  enables' duty in each window and the IR drop (`runs/power.rst`). The whole-run figure fell from 22.3 to 20.4 mW.
  Each streaming lever was judged on a sign-off run of its own (`runs/power.rst`, Streaming levers). The plan
  (`doc/plan.rst`, Power at the operating point) was reviewed before its layout was signed off, and each finding has
  its fix and covering test (`doc/design_review.rst`, Streaming power review).
- The clock-gating test (`make gating-sim`, in CI): every bench run with checks bound into each clock gate, SRAM and
  conv1 row, every run repeated with the SRAMs' read data unknown after idle edges, every case (with `swap_shift`
  and `lane_one`) from three random start states and from all ones, and the workload's chip-enable and gate duties
  held within 5% of this RTL's figures. `make gating-sim-fails` shows each check failing a broken copy.
- The streaming power review's findings Q1 to Q5 (`doc/design_review.rst`). `make mutant-proof` proves the
  sign-off's surviving `load_taps` mutant equivalent at every compared output of the fitter, validator and event
  output, from equal zero states without scan shift, with a harness that drives the fitter as the engine and picker
  do; `make environment-sim` (in CI) checks those assumptions in every bench run (`doc/verification.rst`, Mutants).
- The `swap_shift` case (different conv1 shifts on either side of a swap) and the `lane_one` case (50 cells that
  accept candidate 1 alone), each failing a broken RTL copy (`make swap-shift-sim-fails`, `make lane-one-sim-fails`).
- Global routing ends with no overflow before detailed routing, and the flow stops if it does not. The two hot spots
  of release 1.1 were traced on the congestion map to M7 straps in front of the SRAM pin edges and halos on the far
  sides; the pin halos and moved straps cleared the weight bank's (`runs/power.rst`, Routing, with the maps).
- Every pin stays where release 1.0 put it (`constraints/gigha_pur_pins.tcl`), and the abstract's 268 pins equal
  release 1.0's.
- The worst setup and hold paths of the release 1.2 layout, with what limits each (`runs/signoff.rst`).
- The cloned netlist is proved equal to the RTL after its copies are checked and folded (`make equivalence-clone`,
  in CI; `runs/clone.rst`).
- The four-state run of the netlist and the scan shift simulation through every chain.
- Hand-off views (`make handoff`) of release 1.2, with the abstract and both models committed in `views/` and held to
  a fresh build by the sign-off; `make check-views` passed on them. The integration notes give power per instance
  and for 16 instances in each window, and the IR drop left to the chip (`doc/integration.rst`).
- The whole sign-off from a clean checkout: SIGNOFF PASS for release 1.1 with the release bars and for release 1.0's
  own commit; for release 1.2 every check but the power goal.

Open:

- Power in the streaming window: 30.26 mW against the 26.0 mW goal after four levers (`signoff/pending`,
  `runs/power.rst`, Limits). 11.8 mW is specified SRAM power and 3.1 mW weight bank 1's read in every streaming cycle,
  and most of the rest is the lanes' multiply-accumulate work, the weight word and their clock. A further recovery
  needs a change to the engine's schedule. Release 1.2's sign-off ends in SIGNOFF FAIL on this goal alone.
- Global routing margin beside the template store, where it and the even history bank leave only M6 for horizontal
  wires: at a density of 0.64, or at some placement seeds at 0.62, 1 or 2 tracks overflow. A template store moved to
  the east bank did worse.
- Three mutants survive the sign-off's draw, which runs the bench alone (`doc/verification.rst`): `c1_valid` in a
  conv1 row write, argued equivalent at the ports and not proved, and the reset value of `fetch_read`, which changes
  no port; `make gating-sim` catches both by its conv1 row and read register checks. The third, `load_taps` of the
  fitter's rounding term, is proved equivalent by `make mutant-proof` (above).
- The proof of the cloned netlist rests on the folding script's structural check for the step from the cloned to
  the folded netlist. The equivalence checker alone ends inconclusive on the cloned netlist (`runs/clone.rst`). On
  the gated netlist it also ends without an answer, rather than with a counterexample, on a copy whose load is moved
  to another register, which fails the check as a difference would (`make equivalence-clone-fails`).
- The hand-off models read the `scan_out` bounds tighter and the `scan_in` and `rst_n` bounds looser than the
  block's latency-free 1.0 ns bounds (`doc/integration.rst` gives the figures).
- The hand-off shift SDC times `scan_en` into weight bank 0's write enable, which misses the SRAM's 50 ps hold by
  18.5 ps at SS and 40.1 ps at FF on release 1.3's netlist, and by the same on release 1.2's. The sign-off holds
  `scan_en` constant and does not time it. The integration notes give the chip the timing of `scan_en` that avoids
  it (`doc/integration.rst`, Scan).
- No bench run sends more than 185 event words, so the counter's bits 8 to 31 and its wrap at 2^32 are not
  exercised, and a mutant there would survive a sign-off draw (`doc/design_review.rst`, E12).
- The ECO's new clock gate widens the clock skew over `clk`'s registers from 25.1 to 39.9 ps at the counter's flops,
  which are not port registers.
- Estimates: SRAM timing, power and IR rest on typical-only macro views; DRC ran on a sample of the die's windows;
  LVS traced metal and vias without device extraction (no ASAP7 deck); 1,169 of 11,673 registers of the RTL check
  rest on random runs.
- No limit was found to misstate the specification. `signoff/pending` holds the power goal's miss.

## Using the repository

The tools the project needs are the installed sign-off command `signoff`, which is the project's sign-off, the
team's synthesis, layout, simulation and equivalence tools (`tools/README.rst` names them, with versions), OpenROAD
and OpenSTA for pictures and the view checks, KLayout's Python module, Verilator, and Python 3 with NumPy and
pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants`, the ECO's
patches on a copy with `signoff run signoff/gigha_pur_eco1.toml --only design,bench` and the patched bench's failure
cases, the
clock-gating test of the RTL, the `swap_shift` and `lane_one` cases, the flow through placement and register cloning
(which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence checks of the placed and the cloned netlists against the RTL, `signoff --early` on the
placed DEF, the floorplan and scan check, the scan shift simulation and the four-state run of the cloned netlist,
and the target check's own failure case. Each of the project's checks is also run on a bad input and must reject it.

`make signoff` rebuilds every stage of the frozen design and of the ECO to their GDS and the hand-off views, and runs
the whole sign-off of both configurations, each followed by the project's own checks of its netlist and layout
(`runs/signoff.rst` gives its time and memory). Other targets: `make synth`, `make place`, `make clone`,
`make cts`, `make route`, `make gds`, `make handoff`, `make views`, `make check-views`, `make equivalence`,
`make equivalence-clone`, `make early`, `make scan-sim`, `make four-state`, `make targets`, `make derate-probe`,
`make congestion-map`, `make mutant-proof`, `make eco`, `make eco-source`, `make eco-bench`, `make eco-bench-fails`,
`make eco-equivalence`, `make shift-figures`, `make gating-sim`, `make swap-shift-sim`, `make lane-one-sim`,
`make duty-windows`, `make macro-paths`, `make vt-probe`, `make pictures`, `make clean`. Every stage writes its
checkpoint to `build/flow/`, and every ECO stage to `build/eco/`, and is redone only when its inputs' content
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration and release notes |
| `rtl/` | one module per file, top `gigha_pur`, frozen at release 1.2 |
| `eco/` | release 1.3's RTL, case generator and testbench changes as patches, applied by make to a copy |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `model/` | reference model, network generator, case generator |
| `tests/` | model tests, the bench cases, the scan and four-state benches of the netlist, the clock-gating test and the mutant proof |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one layout script per stage, and the hand-off and view-check scripts |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `scripts/` | floorplan, view and target checks, netlist helpers, hand-off SDC writer, congestion map |
| `views/` | the committed abstract and timing models, generated by `make handoff` |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout pictures |
