# Gigha-PUR

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one 12-bit ADC stream at 500 MSa/s, finds pulses with a six-layer INT8 convolutional network over
32-sample cells, stamps each pulse to 1/32 sample, fits its amplitude against a stored template after the known
pulses are subtracted, flags fits whose residual is too large, and sends one 64-bit event word per pulse exactly
352 core cycles after the first sample of its cell. A 32-bit AHB-Lite port on its own 400 MHz clock loads weights,
templates and thresholds. The block is hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with five SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed layout of commit `82bb520` (signal wiring; weight banks flush with the west edge with the
sample bus between them, history banks and template store east, events leave on the east edge).

## Release 1.0

Release 1.0 is commit `349073e`. `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of that commit with an
empty `build/` rebuilt every stage, ran the whole `signoff run signoff/gigha_pur.toml --release` to SIGNOFF PASS
(30 checks passed, nothing open, the recorded figures held within 2%) and the project's own checks, which all
passed, and `make handoff` wrote the views (`runs/signoff.rst`; contents, figures and known limitations in
`doc/release.rst`). The block is signed off. The table gives that run's figures. Its layout equals the one first
built at commit `82bb520` bit for bit, and the clean-checkout `make signoff` of commit `562aadf` gave the same
figures.

## Targets and results

| target | specification | measured (release run, `349073e`) | from |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +37.3 ps at SS (+310 ps TT, +369 ps FF) | sign-off |
| hold | met at FF, 8 ps uncertainty | +8.5 ps at FF | sign-off |
| fabric clock | 400 MHz | met in func and shift | sign-off |
| latency | 352 cycles on every event | 352 min, 352 max over 12 bench runs, RTL and netlists | sign-off bench and gatesim |
| throughput | 500 MSa/s or more | 500 MSa/s in steady state | workload bench run |
| port budgets | 380 ps in, 500 ps out, 1.1 ns AHB-Lite | met, port registers 6.6 ps from the mean clock | sign-off |
| IR drop | 2% per rail | 0.73% (5.1 mV), static, SRAM power as specified | sign-off |
| SLVT share | at most 28% of cells | 8.9% | `make targets` |
| utilization, outline | 54%, 2:1 | 53.6%, core 248.4 x 124.2 um, die 252.72 x 128.52 um (32,479.6 um2, within the 32,400 to 32,480 um2 goal) | sign-off |
| cells | about 50,000 planned, 100,000 ceiling | 66,735 after synthesis, 77,981 placed (planned size corrected to 67,000) | sign-off |
| routing | M2 to M7 signal, M8 and M9 power | no global route overflow, 0 router violations, 0 DRC violations | flow and sign-off |
| modes | functional and scan shift, full scan, clock gating | 16 chains, 11,657 flops, shift simulated through every chain, 35 clock gates | `make scan-sim`, sign-off |
| cloning | high-fanout registers cloned from placed timing, equivalence held | 7 registers, 15 copies; the cloned netlist proved equal to the RTL after folding the copies | `make equivalence-clone` |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off |
| coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | sign-off |
| power | (recorded) | 37.7 mW in the workload at TT, 26.0 mW of it in the SRAMs | sign-off |

Figures that touch the SRAM macros (their timing, power and the IR drop) are estimates, because the kit's views of
the macros are typical only.

## Hand-off views

`make handoff` writes these into `build/handoff/` (sizes from the release run). The abstract and both timing models
are also committed in `views/`.

| file | bytes | contents |
|---|---|---|
| `gigha_pur.gds` | 134,919,964 | routed layout with the kit's cell layouts; the SRAMs as their LEF abstracts |
| `gigha_pur.lef` | 43,159 | abstract: outline, 266 signal pins, VDD and VSS on M9, obstructions on M1 to M9 |
| `gigha_pur_ss.lib`, `gigha_pur_ff.lib` | 712,636 and 708,761 | timing models at SS and FF |
| `gigha_pur.v` | 10,036,124 | routed netlist with clock tree and scan chains, without fill and tap cells |
| `gigha_pur.spef` | 94,668,412 | parasitics of the routed layout |
| `gigha_pur_func_ss.sdc`, `gigha_pur_func_ff.sdc` | 4,623 each | functional constraints with plain port delays |
| `gigha_pur_shift_ss.sdc`, `gigha_pur_shift_ff.sdc` | 4,563 each | scan shift constraints with plain port delays |

The integration notes (`doc/integration.rst`) give pins, power, clocks, resets, software, scan and what is
estimated.

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and
  the verification note (`doc/verification.rst`).
- Bit-exact reference model (`model/`) with its own tests, the network and template generator, and twelve bench
  cases in `tests/cases/`.
- RTL of every unit at full size (`rtl/`), frozen at commit `9349551`, and the top-level testbench (`tb/`).
- Constraints for the func and shift modes, and the flow from synthesis to GDS: floorplan, power grid, pins, scan,
  placement, high-fanout register cloning, clock tree, hold repair, routing and fill (`runs/`).
- Global routing ends with no overflow before detailed routing, and the flow stops if it does not: the weight banks
  stand flush with the west edge with the channel between them kept free, and the capacity reserve is set by layer
  (`runs/congestion.rst`).
- The layout tool applies the SDC's derates in every stage, so repair works against the sign-off's 5% and the
  SRAMs' 10% (`make derate-probe`); the flow's extracted slack is given beside the sign-off's
  (`runs/flow_timing.rst`).
- The cloned netlist is proved equal to the RTL: each copy is checked to take its original's clock, data and scan
  enable and is folded onto it, and the equivalence checker proves the result (`make equivalence-clone`, in CI;
  `runs/clone.rst`).
- The four-state run configures the block through AHB-Lite, sets `RUN`, streams samples until events leave, finds
  `ev_valid`, `ev_data`, `ahb_hreadyout`, `ahb_hresp` and `ahb_hrdata` known in every cycle after reset, and judges
  `scan_out` after a chain load in shift mode. It fails on a netlist with a cut `ev_data` register.
- Two of the four earlier mutant survivors are caught: a run past 65,536 samples, and reads cut by a core reset
  against the HRDATA rule that `doc/interface.rst` now states.
- The whole sign-off with SIGNOFF PASS from a clean checkout, and the project's own scan, four-state, target,
  view and cloning equivalence checks. Release 1.0 (`349073e`) passed the release bars (`doc/release.rst`).
- Hand-off views (`make handoff`): GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF, and SDCs for each
  mode and corner that need no other file. The LEF and both models are committed in `views/` and held to a fresh
  build by the sign-off. `make check-views` reads each view once in the timer or layout reader. The integration
  notes are in `doc/integration.rst`.

Open:

- Two mutants survive the sign-off's draw (`doc/verification.rst`): `c1_valid` in a conv1 row write, argued
  equivalent at the ports from the RTL and not proved, and `load_taps` of the fitter's rounding term, which
  `make mutant-proof` (Yosys and SymbiYosys, after release 1.0) proves equivalent at the fitter and validator
  outputs from zero start states, on copies of the RTL with the clock gates as enables and the products as shared
  inputs.
- The proof of the cloned netlist rests on the folding script's structural check for the step from the cloned to
  the folded netlist. The equivalence checker alone ends inconclusive on the cloned netlist (`runs/clone.rst`).
- In shift mode the open timer disables the kit's clock-gate arc with `scan_en` held at 1, so the view check leaves
  8,602 endpoints behind clock gates unclocked in that mode (`doc/integration.rst`).
- The hand-off models read the `scan_out` bounds tighter and the `scan_in` and `rst_n` bounds looser than the
  block's latency-free 1.0 ns bounds (`doc/integration.rst` gives the figures).
- Estimates: SRAM timing, power and IR rest on typical-only macro views; DRC ran on 68 of the die's 338 windows;
  LVS traced metal and vias without device extraction (no ASAP7 deck); 1,170 of 35,893 compare points of the RTL
  check rest on random runs.
- No limit was found to misstate the specification, and `signoff/pending` is empty.

## Using the repository

The tools the project needs are the installed sign-off command `signoff`, which is the project's sign-off, the
team's synthesis, layout, simulation and equivalence tools (`tools/README.rst` names them, with versions), OpenROAD
and OpenSTA for pictures and the view checks, KLayout's Python module, Verilator, and Python 3 with NumPy and
pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants`, the flow
through placement and register cloning (which fails on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro or an unconnected supply), the equivalence checks of the placed and the cloned netlists
against the RTL, `signoff --early` on the placed DEF, the floorplan and scan check, the scan shift simulation and the
four-state run of the cloned netlist, and the target check's own failure case. Each of the project's checks is also
run on a bad input and must reject it.

`make signoff` rebuilds every stage to the GDS and the hand-off views, and runs the whole sign-off and the project's
own checks (`runs/signoff.rst` gives its time and memory). Other targets: `make synth`, `make place`, `make clone`,
`make cts`, `make route`, `make gds`, `make handoff`, `make views`, `make check-views`, `make equivalence`,
`make equivalence-clone`, `make early`, `make scan-sim`, `make four-state`, `make targets`, `make derate-probe`,
`make congestion-map`, `make mutant-proof`, `make pictures`, `make clean`. Every stage writes its checkpoint to `build/flow/` and is redone
only when its inputs' content changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration and release notes |
| `rtl/` | one module per file, top `gigha_pur` |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `model/` | reference model, network generator, case generator |
| `tests/` | model tests, the bench cases, and the scan and four-state benches of the netlist |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one layout script per stage, and the hand-off and view-check scripts |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `scripts/` | floorplan, view and target checks, netlist helpers, hand-off SDC writer, congestion map |
| `views/` | the committed abstract and timing models, generated by `make handoff` |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout pictures |
