# Gigha-PUR

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one 12-bit ADC stream at 500 MSa/s, finds pulses with a six-layer INT8 convolutional network over
32-sample cells, stamps each pulse to 1/32 sample, fits its amplitude against a stored template after the known
pulses are subtracted, flags fits whose residual is too large, and sends one 64-bit event word per pulse exactly
352 core cycles after the first sample of its cell. A 32-bit AHB-Lite port on its own 400 MHz clock loads weights,
templates and thresholds. The block is hardened flat in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with five SRAM macros.

![placed layout](runs/placed.png)

The picture is the placed design of commit `3a95857` (weight banks west, history banks and template store east,
power grid drawn over the cells).

## Targets and results

Figures come from the runs named in the last column. The design is not signed off.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | +25.4 ps setup slack, ideal clocks, placement parasitics | `runs/first_placement.rst`, commit `3a95857` |
| latency | 352 cycles on every event | 352 min, 352 max over 12 bench runs | `signoff --only bench`, commit `3a95857` |
| throughput | 500 MSa/s or more | 500 MSa/s in steady state | workload bench run, commit `3a95857` |
| cells | about 50,000 planned | 66,740 after synthesis, 70,656 placed | `runs/first_placement.rst` |
| utilization | 54% | 51.3% at placement (clock tree and hold buffers to come) | `runs/first_placement.rst` |
| SLVT share | at most 28% of cells | 10.3% at placement | `runs/first_placement.rst` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants`, commit `3a95857` |
| coverage | 90% of lines and branches | passed | `signoff --only coverage`, commit `3a95857` |
| hold at FF, clock tree, routing, IR drop, DRC, LVS | met | not yet run | |

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and the review table (`doc/design_review.rst`).
- Bit-exact reference model (`model/`) with its own tests, the network and template generator, and twelve bench
  cases in `tests/cases/`.
- RTL of every unit at full size (`rtl/`), the top-level testbench (`tb/`), all bench runs passing, mutants and
  coverage passing.
- Constraints for the func and shift modes, and the flow through placement with scan stitched, equivalent to the
  RTL, and passing the early sign-off and the floorplan check.

Open:

- Clock tree, hold repair at FF, routing, GDS, the whole sign-off run and the project's own post-layout scripts.
- High-fanout register cloning from placed timing.
- Four mutant survivors: a sample-count bit that only a run of more than 65,536 samples reaches, and three that we
  argued equivalent at the ports by reading the RTL (`doc/verification.rst` lists them with their reasons).

## Using the repository

The tools the project needs are the installed sign-off command `signoff`, which is the project's sign-off, the
team's synthesis, layout, simulation and equivalence tools (`tools/README.rst` names them, with versions), OpenROAD
for pictures, Verilator, and Python 3 with NumPy and pytest.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, `signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants`, the flow
through placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence check of the placed netlist against the RTL, `signoff --early` on the placed DEF,
and the floorplan and scan check, which is also shown to reject a bad floorplan.

Other targets: `make synth`, `make place`, `make equivalence`, `make early`, `make pictures`, `make clean`. Every
stage writes its checkpoint to `build/flow/` and is redone only when its inputs' content changes.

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
