# Gigha-PUR

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one 12-bit ADC stream at 500 MSa/s, finds pulses with a six-layer INT8 convolutional network over
32-sample cells, stamps each pulse to 1/32 sample, fits its amplitude against a stored template after the known
pulses are subtracted, flags fits whose residual is too large, and sends one 64-bit event word per pulse exactly
352 core cycles after the first sample of its cell. A 32-bit AHB-Lite port on its own 400 MHz clock loads weights,
templates and thresholds. The block is hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with five SRAM macros.

![routed layout](runs/routed.png)

The picture is the routed layout of commit `fd84cf9` (signal wiring; weight banks west, history banks and template
store east, events leave on the east edge).

## Targets and results

The block is signed off: the whole `signoff run signoff/gigha_pur.toml` on the routed layout of commit `fd84cf9`
ended in SIGNOFF PASS, and the project's own scan, four-state and target checks passed on the same build
(`runs/signoff.rst`). Figures come from that run unless the last column says otherwise.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup slack +31.9 ps at SS (+303 ps TT, +351 ps FF) | sign-off, `fd84cf9` |
| hold | met at FF, 8 ps uncertainty | +7.7 ps at FF | sign-off, `fd84cf9` |
| fabric clock | 400 MHz | met in func and shift | sign-off, `fd84cf9` |
| latency | 352 cycles on every event | 352 min, 352 max over 12 bench runs, RTL and netlists | sign-off bench and gatesim |
| throughput | 500 MSa/s or more | 500 MSa/s in steady state | workload bench run |
| port budgets | 380 ps in, 500 ps out, 1.1 ns AHB-Lite | met, port registers 13.4 ps from the mean clock | sign-off, `fd84cf9` |
| IR drop | 2% per rail | 0.73% (5.1 mV), static, SRAM power as specified | sign-off, `fd84cf9` |
| SLVT share | at most 28% of cells | 10.2% | `make targets`, `fd84cf9` |
| utilization, outline | 54%, 2:1 | 53.6%, core 248.4 x 124.2 um, die 252.72 x 128.52 um | sign-off, `fd84cf9` |
| cells | about 50,000 planned, 100,000 ceiling | 66,735 after synthesis, 77,751 placed (planned size corrected to 67,000) | sign-off, `fd84cf9` |
| routing | M2 to M7 signal, M8 and M9 power | 0 router violations, 0 DRC violations | sign-off, `fd84cf9` |
| modes | functional and scan shift, full scan, clock gating | 16 chains, 11,659 flops, shift simulated through every chain, 35 clock gates | `make scan-sim`, sign-off |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | sign-off, `fd84cf9` |
| coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | sign-off, `fd84cf9` |
| power | (recorded) | 37.9 mW in the workload at TT, 25.9 mW of it in the SRAMs | sign-off, `fd84cf9` |

Figures that touch the SRAM macros (their timing, power and the IR drop) are estimates, because the kit's views of
the macros are typical only.

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), the review table (`doc/design_review.rst`) and
  the verification note (`doc/verification.rst`).
- Bit-exact reference model (`model/`) with its own tests, the network and template generator, and twelve bench
  cases in `tests/cases/`.
- RTL of every unit at full size (`rtl/`), frozen at commit `9349551`, and the top-level testbench (`tb/`).
- Constraints for the func and shift modes, and the flow from synthesis to GDS: floorplan, power grid, pins, scan,
  placement, high-fanout register cloning, clock tree, hold repair, routing and fill (`runs/`).
- The whole sign-off with SIGNOFF PASS, and the project's own scan, four-state and target checks.
- Hand-off views (`make handoff`): GDS, abstract LEF, Liberty models at SS and FF, netlist, SPEF and SDC, with the
  integration notes in `doc/integration.rst`.

Open:

- The equivalence tool proves the placed netlist before cloning equal to the RTL, but ends inconclusive on the
  cloned netlist. Equivalence of the routed layout rests on the sign-off's `equiv` and `rtl` checks
  (`runs/clone.rst`).
- Four mutant survivors: a sample-count bit that only a run of more than 65,536 samples reaches, and three that we
  argued equivalent at the ports by reading the RTL (`doc/verification.rst` lists them with their reasons).
- The four-state run leaves `RUN` off, so it shows `ev_valid` known only with the peak picker closed, and it
  reports `scan_out` (unknown after reset in functional mode) without judging it.
- The layout tool's own sessions gave the same slack with and without the SDC's 5% derates, so the flow's slack
  figures before sign-off may read optimistic. The sign-off applies the derates, and its figures above include them.
- The hand-off timing models leave out the path exceptions with `-to` or `-through` (the crossing and `scan_out`
  bounds), so those arcs come out tighter than the SDC's bounds (`doc/integration.rst`).

## Using the repository

The tools the project needs are the installed sign-off command `signoff`, which is the project's sign-off, the
team's synthesis, layout, simulation and equivalence tools (`tools/README.rst` names them, with versions), OpenROAD
for pictures, Verilator, and Python 3 with NumPy and pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants`, the flow
through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence check of the placed netlist against the RTL, `signoff --early` on the placed DEF,
the floorplan and scan check, the scan shift simulation and the four-state run of the placed netlist, and the
target check's own failure case. Each of the project's checks is also run on a bad input and must reject it. CI
takes about 8 minutes on the 15-core machine.

`make signoff` rebuilds every stage to the GDS and runs the whole sign-off and the project's own checks (about 25
minutes, up to 36 GB). Other targets: `make synth`, `make place`, `make clone`, `make cts`, `make route`,
`make gds`, `make handoff`, `make equivalence`, `make early`, `make scan-sim`, `make four-state`, `make targets`, `make pictures`,
`make clean`. Every stage writes its checkpoint to `build/flow/` and is redone only when its inputs' content
changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table |
| `rtl/` | one module per file, top `gigha_pur` |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `model/` | reference model, network generator, case generator |
| `tests/` | model tests and the bench cases |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | one layout script per stage |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `scripts/` | floorplan check and netlist helpers |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and the layout picture |
