# Gigha-PUR

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one 12-bit ADC stream at 500 MSa/s, finds pulses with a six-layer INT8 convolutional network over
32-sample cells, stamps each pulse to 1/32 sample, fits its amplitude against a stored template after the known
pulses are subtracted, flags fits whose residual is too large, and sends one 64-bit event word per pulse exactly
352 core cycles after the first sample of its cell. A 32-bit AHB-Lite port on its own 400 MHz clock loads weights,
templates and thresholds. The block is hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with five SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed layout of release 1.1, first built at commit `5cf84b4` (signal wiring; weight banks flush
with the west edge with the sample bus between them, history banks and template store east, events leave on the east
edge).

## Releases

| release | commit | what it is |
|---|---|---|
| 1.2 candidate | `2d953c4` (layout built by `c078c48`) | not released: 30.3 mW in the workload's streaming window at TT, against 26.0 mW (open) |
| 1.1 | `0d957e3` | release 1.0 with the SRAM clocks and idle registers gated: 22.3 mW in the workload at TT |
| 1.0 | `349073e` | the first signed-off block: 37.7 mW in the workload at TT |

Release 1.2 is a candidate, not a release. From 1.2 the signed-off power figure is the workload run's streaming
window, from the edge that captures the first sample (21,384 ns) to the end of the run (`doc/plan.rst`, Power at the
operating point). Release 1.1 draws 33.8 mW there, against 22.3 mW over its whole run (16.4 mW while configuring,
33.8 mW in the pileup run's streaming window). Gates on zero activations in the MAC lanes, on idle load-enable
registers and on the fitter's work for cells without an accepted candidate, and larger clock leaf clusters bring it
to 30.3 mW (`runs/power.rst`). The whole sign-off of the candidate layout (routed DEF md5 `a74ae560`, run in the
working tree of `2d953c4` with `--record`) ended SIGNOFF OPEN: 28 checks passed and only `goals` is open, with
`power_mw` 30.26 mW against the 26.0 mW goal, listed in `signoff/pending`. Setup +27.8 ps at SS, hold +8.3 ps at FF,
IR drop within 2%, utilization 53.4%, SLVT 9.8%, clk insertion 240.0 ps and skew 25.1 ps, mutants and coverage
passed with the same three survivors as 1.1, the cloned-netlist equivalence proved, scan shift and four-state runs
passed. The release run from a fresh clone (`make signoff SIGNOFF_FLAGS=--release`, `make handoff`) was not run for
1.2, the whole-run, pileup and configuration windows of the candidate were not measured, and `doc/integration.rst`
and `doc/release.rst` still describe release 1.1.

Release 1.1 is commit `0d957e3`. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that commit with an
empty `build/` rebuilt every stage, ran the whole `signoff run signoff/gigha_pur.toml --release` to SIGNOFF PASS
(30 checks passed, nothing open, the recorded figures held within 2%) and the project's own checks, which all
passed, and `make handoff` wrote the views (`runs/signoff.rst`; changes, figures and known limitations in
`doc/release.rst`). The block is signed off. Its layout equals the one first built at commit `5cf84b4` bit for bit.
The clock, the outline, the pins, the function and every target but power are those of release 1.0. Later commits
change only the run records, the notes and a label of the power report script, not the build.

Release 1.0 is commit `349073e`. Its clean checkout still builds and signs off (`runs/signoff.rst`, Release 1.0
rebuilt).

## Targets and results

| target | specification | release 1.1 (release run, `0d957e3`) | release 1.0 (`349073e`) | from |
|---|---|---|---|---|
| power | 26.0 mW or less in the workload at TT, 11.8 mW of specified SRAM power counted | 22.3 mW, 13.8 mW of it in the SRAMs | 37.7 mW, 26.0 mW in the SRAMs | sign-off |
| core clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +37.9 ps at SS (+310 ps TT, +363 ps FF) | +37.3 ps | sign-off |
| hold | met at FF, 8 ps uncertainty | +7.6 ps at FF | +8.5 ps | sign-off |
| fabric clock | 400 MHz | met in func and shift | met | sign-off |
| latency | 352 cycles on every event | 352 min, 352 max over 12 bench runs, RTL and netlists | the same | sign-off bench and gatesim |
| throughput | 500 MSa/s or more | 500 MSa/s in steady state | the same | workload bench run |
| port budgets | 380 ps in, 500 ps out, 1.1 ns AHB-Lite | met, port registers 15.9 ps from the mean clock | met, 6.6 ps | sign-off |
| IR drop | 2% per rail | 0.69% (4.9 mV), static, SRAM power as specified | 0.73% | sign-off |
| SLVT share | at most 28% of cells | 10.1% | 8.9% | `make targets` |
| utilization, outline | 54%, 2:1, die area 32,400 to 32,480 um2 | 53.0%, core 248.4 x 124.2 um, die 252.72 x 128.52 um (32,479.6 um2), release 1.0's pins | 53.6%, the same die | sign-off |
| cells | about 50,000 planned, 100,000 ceiling | 66,085 after synthesis, 76,173 placed (planned size corrected to 67,000) | 66,735 and 77,981 | sign-off |
| routing | M2 to M7 signal, M8 and M9 power | no global route overflow, 0 router violations, 0 DRC violations | the same | flow and sign-off |
| modes | functional and scan shift, full scan, clock gating | 16 chains, 11,662 flops, shift simulated through every chain, 82 clock gates | 11,657 flops, 35 gates | `make scan-sim`, sign-off |
| cloning | high-fanout registers cloned from placed timing, equivalence held | the cloned netlist proved equal to the RTL after folding the copies | the same | `make equivalence-clone` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | the same | sign-off |

Clock insertion is the mean arrival of the triggering edge over `clk`'s registers at SS, and skew the latest minus
the earliest of those arrivals, both as the sign-off defines them: 250.9 ps and 30.2 ps in release 1.1, 228.3 ps
and 20.8 ps in release 1.0. `make targets` measures both the same way (`doc/integration.rst`, Clocks).

Figures that touch the SRAM macros (their timing, power and the IR drop) are estimates, because the kit's views of
the macros are typical only.

## Hand-off views

`make handoff` writes these into `build/handoff/` (sizes from release 1.1). The abstract and both timing models are
also committed in `views/`.

| file | bytes | contents |
|---|---|---|
| `gigha_pur.gds` | 131,955,410 | routed layout with the kit's cell layouts; the SRAMs as their LEF abstracts |
| `gigha_pur.lef` | 43,159 | abstract: outline, 266 signal pins where release 1.0 has them, VDD and VSS on M9, obstructions on M1 to M9 |
| `gigha_pur_ss.lib`, `gigha_pur_ff.lib` | 715,196 and 709,408 | timing models at SS and FF |
| `gigha_pur.v` | 9,761,635 | routed netlist with clock tree and scan chains, without fill and tap cells |
| `gigha_pur.spef` | 93,891,430 | parasitics of the routed layout |
| `gigha_pur_func_ss.sdc`, `gigha_pur_func_ff.sdc` | 4,623 each | functional constraints with plain port delays |
| `gigha_pur_shift_ss.sdc`, `gigha_pur_shift_ff.sdc` | 5,366 each | scan shift constraints with plain port delays, `scan_en` held at the scan flops |

The integration notes (`doc/integration.rst`) give pins, power, clocks, resets, software, scan and what is
estimated.

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the review tables (`doc/design_review.rst`) and
  the verification note (`doc/verification.rst`).
- Bit-exact reference model (`model/`) with its own tests, the network and template generator, and twelve bench
  cases in `tests/cases/`. The testbench and its cases are those of release 1.0.
- RTL of every unit at full size (`rtl/`), frozen at commit `9349551` and changed since only for the power report
  (commit `fe12ddd`).
- Constraints for the func and shift modes, and the flow from synthesis to GDS: floorplan, power grid, pins, scan,
  placement, high-fanout register cloning, clock tree with the SRAM clock gates on the register tree, hold repair,
  routing and fill (`runs/`).
- Power: 22.3 mW in the workload at TT against the 26.0 mW target. Each step, the SRAM read paths before and after,
  and the layout levers judged on runs of their own are in `runs/power.rst`. The plan was reviewed before its layout
  was built, and each finding has its fix and covering run (`doc/design_review.rst`, Power review).
- The clock-gating test (`make gating-sim`, in CI) runs every bench run with checks bound into each clock gate and
  SRAM: no SRAM access lost, SRAM clocks stopped without an access, every gate open in scan shift, read registers
  clocked only after their SRAM's read, and every run repeated with the SRAMs' read data unknown after idle edges.
- Global routing ends with no overflow before detailed routing, and the flow stops if it does not
  (`runs/congestion.rst`, `runs/power.rst`).
- Every pin stays where release 1.0 put it (`constraints/gigha_pur_pins.tcl`), and the abstract's 268 pins equal
  release 1.0's.
- The layout tool applies the SDC's derates in every stage (`make derate-probe`); the flow's extracted slack is given
  beside the sign-off's (`runs/flow_timing.rst`).
- The cloned netlist is proved equal to the RTL after its copies are checked and folded (`make equivalence-clone`,
  in CI; `runs/clone.rst`).
- The four-state run of the netlist and the scan shift simulation through every chain.
- Hand-off views (`make handoff`), with the abstract and both models committed in `views/` and held to a fresh build
  by the sign-off. `make check-views` reads each view in the timer or layout reader and requires every register
  clocked in both modes. The hand-off shift SDCs hold `scan_en` at the scan flops, so the open timer clocks every
  register behind the clock gates (`doc/integration.rst`, Scan).
- The whole sign-off with SIGNOFF PASS and the project's own checks from a clean checkout, for release 1.1 with the
  release bars and for release 1.0's own commit.

Open (release 1.2 candidate):

- Power in the streaming window: 30.3 mW against 26.0 mW after four levers (`signoff/pending`, `runs/power.rst`,
  Limits): 11.8 mW is specified SRAM power and 3.1 mW weight bank 1's read in every cycle, and most of the rest is the
  lanes' multiply-accumulate work, the weight word and their clock.
- The candidate has no release run from a clean checkout; its whole-run (22.3 mW goal), pileup and configuration
  windows and their IR drop are not measured; the integration and release notes are not updated.
- Global routing: the weight banks' corner overflow is fixed (pin halos on the pin edges, M7 straps moved), but the
  template store's M6 crossing remains, and density 0.64 or other placement seeds leave 1 or 2 tracks.
- Review findings Q1 to Q5 (`doc/design_review.rst`): `make mutant-proof` fails as committed (the `load_taps`
  survivor is argued, no longer proved); no case accepts candidate 1 alone (a `lane_one` case was run in the review,
  not committed); random-start RTL runs and duty bounds in `make gating-sim` are proposed, not done; three plan
  statements need correcting.
- The worst setup path of the candidate is the fitter's 16 by 16 multiply (+27.8 ps), and the worst hold paths are
  scan hops from QN to SI (+8.3 ps); `runs/signoff.rst` still gives release 1.0's path table.

Closed in release 1.2 work: the streaming, pileup, configuration and whole-run windows of release 1.1 measured
(`runs/power.rst`); the `swap_shift` case with different shifts in both networks and its failing engine copy
(review finding P3, `make swap-shift-sim`, in CI); `make duty-windows`.

Open (release 1.1):

- Three mutants survive the sign-off's draw (`doc/verification.rst`): `c1_valid` in a conv1 row write, argued
  equivalent at the ports from the RTL and not proved; `load_taps` of the fitter's rounding term, which
  `make mutant-proof` proves equivalent at the fitter and validator outputs from zero start states; and the reset
  value of `fetch_read`, which changes no port and which `make gating-sim` catches but the sign-off's draw, running
  the bench alone, cannot.
- Global routing of the gated netlist has little margin, at the north weight bank's read window and in front of the
  template store's pin edge: nearby densities and halos left 1 to 11 tracks of overflow (`runs/power.rst`, Routing).
- The proof of the cloned netlist rests on the folding script's structural check for the step from the cloned to
  the folded netlist. The equivalence checker alone ends inconclusive on the cloned netlist (`runs/clone.rst`). On
  the gated netlist it also ends without an answer, rather than with a counterexample, on a copy whose load is moved
  to another register, which fails the check as a difference would (`make equivalence-clone-fails`).
- The hand-off models read the `scan_out` bounds tighter and the `scan_in` and `rst_n` bounds looser than the
  block's latency-free 1.0 ns bounds (`doc/integration.rst` gives the figures).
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

It runs the model's tests, `signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants`, the
clock-gating test of the RTL, the flow through placement and register cloning (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the equivalence checks of the
placed and the cloned netlists against the RTL, `signoff --early` on the placed DEF, the floorplan and scan check,
the scan shift simulation and the four-state run of the cloned netlist, and the target check's own failure case.
Each of the project's checks is also run on a bad input and must reject it.

`make signoff` rebuilds every stage to the GDS and the hand-off views, and runs the whole sign-off and the project's
own checks (`runs/signoff.rst` gives its time and memory). Other targets: `make synth`, `make place`, `make clone`,
`make cts`, `make route`, `make gds`, `make handoff`, `make views`, `make check-views`, `make equivalence`,
`make equivalence-clone`, `make early`, `make scan-sim`, `make four-state`, `make targets`, `make derate-probe`,
`make congestion-map`, `make mutant-proof`, `make gating-sim`, `make macro-paths`, `make vt-probe`,
`make pictures`, `make clean`. Every stage writes its checkpoint to `build/flow/` and is redone only when its
inputs' content changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration and release notes |
| `rtl/` | one module per file, top `gigha_pur` |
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
