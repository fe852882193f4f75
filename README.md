# Gigha-PUR

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one 12-bit ADC stream, finds pulses with a six-layer INT8 convolutional network over 32-sample cells, stamps
each pulse to 1/32 sample, fits its amplitude against a stored template after the known pulses are subtracted, flags
fits whose residual is too large, and sends one 64-bit event word per pulse exactly 352 core cycles after the first
sample of its cell. A 32-bit AHB-Lite port on its own 400 MHz clock loads weights, templates and thresholds, and reads
back the event count and status. The block is hardened flat in ASAP7 (SS, 0.63 V, 100 C) with five SRAM macros.
Two parts build from this repository, from the same RTL. Release 3.0 is one 2:1 layout signed off in two speed
grades: 1.1 GHz (550 MSa/s, built and signed off at a 908 ps clock) and 1.0 GHz (500 MSa/s). Release 3.1 is the
strip derivative, `gigha_pur_strip`: the same RTL laid out a second time in a 340.74 x 92.34 um strip for a chip that
stacks its 16 channels in one column along a 1,480 um ADC edge, signed off at 1.0 GHz.

![routed layout](runs/routed.png)

The picture is the routed layout of release 3.0 (signal wiring; weight banks flush with the west edge with the
sample bus between them, history banks and template store east, events leave on the east edge). Its 432 spare cells
stand in 36 clusters (`runs/spares.png` shows release 2.0's, placed by the same stage).

![strip routed layout](runs/strip_routed.png)

The second picture is the strip of release 3.1, drawn to the same scale of 0.32 um a pixel (signal wiring; samples
enter on the west edge, the weight banks stand in the middle of the lane array, the history banks and the template
store toward the east end, and every other pin is on the east edge).

## Releases

| release | commit | what it is |
|---|---|---|
| 3.1 | `b9ff174` | the strip derivative `gigha_pur_strip`: release 3.0's RTL laid out again in a 340.74 x 92.34 um strip (at most 92.5 um tall), samples on the west edge and every other pin on the east edge, built and signed off at 1.0 GHz; 30.31 mW in the streaming window |
| 3.0 | `92ad444` | the 1.1 GHz speed grade: laid out again from RTL with `STATUS.COUNT_WRAP` folded in, at a 908 ps core clock, and signed off at 1.1 GHz and at 1.0 GHz; `scan_en` timed in the shift mode with a tree of its own, SRAM clock offsets held in windows, the routing margin restored at seeds 1 to 4; 31.75 mW in the streaming window at 1.1 GHz, 29.97 mW at 1.0 GHz |
| 2.1 | `bb402e8` | release 2.0 with `STATUS.COUNT_WRAP` (bit 5, a sticky flag that `EVENT_COUNT` has wrapped), added by ECO 2 in the metal layers alone from 12 of release 2.0's spare cells: 0 cells added, removed, resized or moved, 30 nets rerouted on M2 to M7 and V1 to V6, 29.85 mW in the streaming window |
| 2.0 | `0b484c6` | the second revision, laid out again from RTL with `EVENT_COUNT` in the sources, 432 spare cells, and the hold buffers cut at their causes: 1,211 hold buffers and delay cells against 8,524, 29.84 mW in the streaming window, the outline, pins and pin order of release 1.3 |
| 1.3 | `a761f26` | release 1.2 with the read-only register `EVENT_COUNT` at 0xC24, added by a functional ECO on release 1.2's routed layout: 255 cells added, none moved or removed, 30.27 mW in the streaming window |
| 1.2 | `b3b3fde` (layout first built by `c078c48`) | release 1.1 with the MAC lanes, idle registers and the fitter gated for streaming: 30.3 mW in the workload's streaming window at TT, against a 26.0 mW goal that is missed and open; 20.4 mW over the whole run |
| 1.1 | `0d957e3` | release 1.0 with the SRAM clocks and idle registers gated: 22.3 mW over the whole workload run at TT (33.8 mW in its streaming window) |
| 1.0 | `349073e` | the first signed-off block: 37.7 mW over the whole workload run at TT |

Releases 3.0 and 3.1 are the current parts, and release 2.1 stays the 1.0 GHz part for chips built before them.
`make` builds release 3.0 from RTL to GDS (routed DEF md5 `af7afd82`): the same sources and the same layout serve
both grades. `make PART=strip` builds release 3.1 in `build/strip/` from the same RTL, SDC and stage scripts, with the
settings of `flow/strip.mk` (routed DEF md5 `72c0a2a6`), and `signoff/gigha_pur_strip.toml` judges it on the 1.0 GHz
limits without the 2:1 die area goal, with goals of its own: die at most 92.5 um tall and 33,000 um2. Release 3.1's
commit is `b9ff174`; the commits after it add only the release run's record and notes.
The layout is built at the 1.1 GHz grade's 908 ps (`constraints/gigha_pur_func.sdc`, variable `core_period`), and two
sign-off configurations judge it: `signoff/gigha_pur_1100mhz.toml` on the 1.1 GHz limits (`design_1100mhz.json`,
bench at 0.908 ns) and `signoff/gigha_pur.toml` on the 1.0 GHz limits (`design.json`), each with its own goals.
Release 3.0 keeps release 2.1's outline, pins, pin order, fabric clock, absolute port budgets, register map and
function (the sign-off's `frozen` check against release 1.3's pin extract), and folds ECO 2 into `rtl/`, `model/`,
`tb/` and `tests/cases/`, so that the bench and the thirteen cases equal release 2.1's (`signoff lock`).

The trial at 908 ps (`runs/speed_grade.rst`) needed no new pipeline stage: before any repair 16 endpoints missed
by at most 19.9 ps, all behind high-fan-out control registers or in the fitter's multiply, and after placement repair
none did. The latency budget is unchanged, with its spare cycle (`doc/plan.rst`, Speed grade 1.1 GHz). The layout
work was elsewhere: the fitter's carry-save tree and conv1's products overflowed global routing at 908 ps and are
now placed with padding at a density of 0.58 (`runs/congestion.rst`, Release 3.0), every SRAM's clock hangs three
levels above its leaves and its offset is held inside a window at SS and FF, and `scan_en` is timed from its port in
the shift mode and gets a balanced tree of its own.

Each release builds from its own commit. Check it out beside this one, give it an empty `build/` (a link to a
folder of its own under `/var/cache` serves) and run its own sign-off target; its README says what that builds:

    git worktree add ../gigha_pur-2.1 bb402e8
    cd ../gigha_pur-2.1 && mkdir -p /var/cache/gigha_pur-2.1 && ln -s /var/cache/gigha_pur-2.1 build
    make signoff SIGNOFF_FLAGS=--release

Release 2.1's commit rebuilds release 2.0's routed layout (md5 `f4a09762`) and applies ECO 2 to it (ECO DEF md5
`acd08d0e`); release 2.0 (`0b484c6`) builds `f4a09762` alone. Release 1.3's commit rebuilds release 1.2's routed
layout (md5 `a74ae560`) and applies ECO 1 to it (ECO DEF md5 `d6179b92`). Releases 1.2 (`b3b3fde`), 1.1
(`0d957e3`) and 1.0 (`349073e`) build their own layouts the same way (md5 `a74ae560`, `67950c6d` and `7cd80210`).

## Targets and results

Release 3.0's figures come from the whole sign-off with `--record` of each configuration on the routed layout (DEF md5
`af7afd82`) and from `make targets`; release 3.1's from the whole sign-off with `--record` of
`signoff/gigha_pur_strip.toml` on the strip's routed layout (DEF md5 `72c0a2a6`) and from `make PART=strip targets`;
the columns of earlier releases are their own release's.

| target | specification | release 3.0 at 1.1 GHz (908 ps) | release 3.0 at 1.0 GHz | release 3.1 strip at 1.0 GHz | release 2.1 | release 2.0 | from |
|---|---|---|---|---|---|---|---|
| power, streaming | goal at most 32.80 mW at 1.1 GHz and 30.90 mW at 1.0 GHz in the workload's streaming window at TT, 11.8 mW of specified SRAM power counted; release 1.2's 26.0 mW stays open | 31.75 mW at 908 ps (met), in the release run and in the record | 29.97 mW (met) | 30.31 mW against at most 30.90 mW (met) | 29.85 mW | 29.84 mW | sign-off |
| core clock | 1.1 GHz (909 ps) and 1.0 GHz at SS, 30 ps setup uncertainty, 5% OCV | setup +36.0 ps at SS (goal at least +10 ps); +262.6 ps at FF | setup +128.0 ps at SS (goal at least +20 ps) | setup +27.5 ps at SS (goal at least +20 ps); +306.3 ps at FF | +28.1 ps at 1.0 GHz | +28.1 ps | sign-off |
| hold | met at FF, 8 ps uncertainty | +8.8 ps at FF | +8.8 ps at FF | +9.8 ps at FF | +8.2 ps | +8.2 ps | sign-off |
| fabric clock | 400 MHz | met in func and shift | met | met in func and shift | met | met | sign-off |
| latency | 352 cycles on every event | 352 min and max, RTL and netlists | 352 min and max | 352 min and max | the same | the same | sign-off bench and gatesim |
| throughput | 550 MSa/s (1.1 GHz), 500 MSa/s (1.0 GHz) | 550.66 MSa/s at 908 ps (the bench's figure, counted at its nominal 0.9079 ns, reads 550.72) | 500.0 MSa/s | 500.0 MSa/s | 500 MSa/s | 500 MSa/s | bench |
| port budgets | 380 ps in, 500 ps out, 1.1 ns AHB-Lite, absolute | met, port registers within 17.3 ps of the mean clock | met | met, port registers within 15.4 ps of the mean clock | met, 7.8 ps | met, 7.8 ps | sign-off |
| IR drop | 2% per rail | 0.65% (4.6 mV) | 0.63% (4.4 mV) | 0.79% (5.5 mV) | 0.63% | 0.63% | sign-off |
| clock | skew at most 30 ps, insertion reported | 25.5 ps skew, 295.9 ps insertion at SS | the same layout | 29.5 ps skew, 348.5 ps insertion at SS | 17.9 ps, 286.4 ps | the same | sign-off, `make targets` |
| SRAM clock offsets | inside each macro's window at SS and FF (`doc/plan.rst`) | 69.9 to 103.3 ps at SS, 33.3 to 63.4 ps at FF on the sign-off's extraction, all inside | the same layout | 58.4 to 87.5 ps at SS, 41.1 to 56.7 ps at FF, all inside | 52 to 107 ps, no window | the same | route stage, `make targets` |
| hold buffers | at most 4,000 | 1,436 (hold buffers and delay cells) | the same layout | 1,768 | 1,211 | 1,211 | `make targets` |
| SLVT share | at most 28% of cells | 15.6% (11,557 of 73,892 cells) | the same layout | 14.7% (10,699 of 72,948 cells) | 10.1% | 10.1% | `make targets` |
| utilization, outline | 54% band, 2:1, die 32,400 to 32,480 um2 | 52.4%, release 1.3's outline, pins and pin order (sign-off `frozen`) | the same | 54.2% (band 52 to 56%); die 340.74 x 92.34 um, 31,464 um2 (goals at most 92.5 um and 33,000 um2); pins on the west and east edges only | 51.8% | 51.8% | sign-off |
| cells | about 50,000 planned (corrected to 67,000), 100,000 ceiling | 67,580 after synthesis, 73,980 placed (432 spares), cell area 11,191 um2 (goal at most 11,650) | the same | 66,147 after synthesis, 73,036 placed (432 spares), cell area 11,070 um2 (goal at most 11,650) | 66,062 and 72,058, 11,001 um2 | 66,240 and 72,058 | sign-off |
| routing | M2 to M7 signal, M8 and M9 power; no global route overflow at seeds 2 to 4 and density 0.64 | first global route clear at seeds 1 to 4 and at 0.64; 0 router and DRC violations | the same | first global route clear at seeds 1 to 4 and at 0.64; after repair clear at the flow's seed 2, 1 track at seed 1; 0 router and DRC violations | 30 nets rerouted by ECO 2 | seeds 2 to 4 overflowed | flow, sign-off |
| modes | functional and scan shift, full scan, clock gating | 16 chains, the flag's flop on them; `scan_en` timed in shift, worst SE hold +140.1 ps at SS and +90.8 ps at FF on the tree stage's estimate | the same | 16 chains (773 or 774 flops on `clk`, 101 on `hclk`); `scan_en` tree with a trunk, every SE pin 8 cells from the port | 16 chains, flag off them | 16 chains | `make scan-sim`, sign-off |
| cloning | high-fan-out registers cloned from placed timing, equivalence held | cloned again from this layout's placed timing (`runs/clone.rst`, Release 3.0), proved equal to the RTL after folding | the same | 10 registers cloned from the strip's own placed timing (`runs/clone.rst`, Strip derivative), proved equal after folding | ECO netlist | cloned | `make equivalence-clone` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | the same | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | the same | sign-off |
| coverage | 90% of lines and branches | 99.6% of lines, 98.6% of branches | the same | 99.6% of lines, 98.6% of branches | 99.6%, 98.6% | 99.8%, 98.9% | sign-off |

Clock insertion is the mean arrival of the triggering edge over `clk`'s registers at SS, and skew the latest minus
the earliest of those arrivals, as the sign-off defines them. Figures that touch the SRAM macros (their timing,
power and the IR drop) are estimates, because the kit's views of the macros are typical only. The targets table of
releases 1.0 to 1.3 is in `doc/release.rst`.

## Hand-off views

`make handoff` writes these into `build/handoff/` for release 3.0 (sizes below) and into `build/strip/handoff/` for
release 3.1, whose files carry the same names and the 1.0 GHz grade's SDCs alone. The abstract, both timing models
and the spares' list are also committed in `views/` and `views/gigha_pur_strip/` (`make views`, `make PART=strip
views`).

| file | bytes | contents |
|---|---|---|
| `gigha_pur.gds` | 131,523,080 | routed layout with the kit's cell layouts; the SRAMs as their LEF abstracts |
| `gigha_pur.lef` | 43,159 | abstract: outline, 266 signal pins where release 1.0 has them, VDD and VSS on M9, obstructions on M1 to M9 |
| `gigha_pur_ss.lib`, `gigha_pur_ff.lib` | 685,724 and 707,613 | timing models at SS and FF, written at the 1.1 GHz grade's SDC, with `scan_en`'s setup and hold |
| `gigha_pur.v` | 9,911,858 | routed netlist with clock tree, `scan_en` tree, scan chains and spare cells, without fill and tap cells or `assign` statements |
| `gigha_pur.spef` | 91,525,997 | parasitics of the routed layout |
| `gigha_pur_func_1100mhz_ss.sdc`, `..._ff.sdc` | 4,982 each | functional constraints of the 1.1 GHz grade (908 ps) with plain port delays |
| `gigha_pur_func_1000mhz_ss.sdc`, `..._ff.sdc` | 4,983 each | functional constraints of the 1.0 GHz grade |
| `gigha_pur_shift_ss.sdc`, `gigha_pur_shift_ff.sdc` | 5,081 each | scan shift constraints with plain port delays, `scan_en` timed from its port |
| `gigha_pur_spares.txt` | 30,832 | every spare and tie cell with its master, place, orientation and cluster |

The integration notes (`doc/integration.rst`) give pins, the two grades and their power, clocks and the SRAM
offsets, resets, software, scan with `scan_en`'s timing, the spares and what is estimated.

## What is closed and what is open

The figures below come from the whole sign-off with `--record` of each configuration on release 3.0's routed layout
(DEF md5 `af7afd82`, rebuilt bit for bit by release commit `92ad444`) and on release 3.1's (DEF md5 `72c0a2a6`, from
commit `3d2d043`), and the project's checks of the same builds, unless they name another run. The release runs are
recorded in `runs/signoff.rst`. The release run of commit `b9ff174` from a fresh clone rebuilt both layouts bit for
bit and gave SIGNOFF PASS in all three configurations, with every project check passing on each part's build
(`runs/signoff.rst`, Releases 3.0 and 3.1).

Closed:

- The interface and integration notes settle the outcomes at the ports that they had left open: the cycle from
  which a write is seen, the picker's opening and closing cycles, slice positions and staging, a read after a
  committing write, the fitter's template reads, the first swap period and the cycles of the swap's status, a
  second swap request in the sampling cycle, a word due as the core reset begins, the hold after a fabric reset,
  stopping `hclk`, and a gap against a clear of `SAMPLE_GAP` (`doc/interface.rst`, `doc/integration.rst`,
  `doc/plan.rst`). The `COUNT_WRAP` recipe now states its limit, one read per wrap period, and `ahb_hrdata` the edge
  at which it changes. The documents changed alone; the RTL, the layouts and their figures did not.
- Release 3.1, the strip derivative (`doc/release.rst`, Release 3.1; `doc/plan.rst`, Strip derivative): release
  3.0's RTL laid out in a 340.74 x 92.34 um strip from settings of the same stage scripts, and signed off at 1.0 GHz
  (`signoff/gigha_pur_strip.toml`: SIGNOFF PASS, setup +27.5 ps at SS, hold +9.8 ps at FF, 30.31 mW against at most
  30.90 mW, cell area 11,070 um2 against at most 11,650, die 92.34 um tall and 31,464 um2 against at most 92.5 um and
  33,000 um2, IR drop 0.79%). Its project checks pass on its own build: scan shift, four-state, `make targets` (21
  met, utilization 54.2% inside 52 to 56%), spares (432), cloned-netlist equivalence and its failure cases, the
  gate-level wrap run, the view checks and their failure cases, and the `scan_en` depth check with no chain.
- The strip's outline and pins: samples on the west edge and every other pin on the east edge, with no pin on the
  north or south edge, where strips abut; the floorplan check holds the strip to its own sides, height, area and
  SRAM orientations, with a failing case (`make PART=strip check-floorplan-fails`).
- The strip's routing margin: the first global route is clear at seeds 1 to 4 and at a placement density of 0.64,
  and the route after repair at the flow's seed, 2 (`runs/congestion.rst`, Strip derivative). The trial and its
  census are in `runs/speed_grade.rst` (Strip derivative); no RTL change was needed.
- The strip's clock: the root buffer stands at the east `clk` port, SRAM taps climb to a least offset, and every
  offset lies inside its window at SS and FF. Its `scan_en` tree has a trunk from the east port and no repeater
  chain under it.
- Shift-mode hold is timed again in the route stage of both parts, on that stage's extraction, and a miss fails the
  stage (release 3.0: +10.1 ps at FF; release 3.1: +8.8 ps).
- The 1.1 GHz row of `runs/signoff.csv` is recorded again with the bench at exactly 908 ps (31.75 mW, 550.66 MSa/s;
  the bench's throughput figure, counted at its nominal 0.9079 ns, reads 550.72).
- The plan's strip section reviewed by a fresh reader (Design review, Y1 to Y10), each finding with its fix or the
  reason for none and its covering run.

- Release 3.0 (`doc/release.rst`, Release 3.0): one layout signed off at 1.1 GHz (`signoff/gigha_pur_1100mhz.toml`:
  setup +36.0 ps at SS, hold +8.8 ps at FF, 31.75 mW against a goal of at most 32.80 mW, cell area 11,191 um2
  against at most 11,650, 550.66 MSa/s at 908 ps) and at 1.0 GHz (`signoff/gigha_pur.toml`: setup +128.0 ps against at least
  +20 ps, 29.97 mW against at most 30.90 mW, the same area).
- The period: 908 ps, inside the grade's 909 ps limit, with the bench's rounding derived in the plan (Speed grade
  1.1 GHz, Period). The bench runs the grade at exactly 908 ps (`period_ns` 0.9079), and the streaming window of the
  1.1 GHz grade starts at its edge 21,341, at 19,378.1 ns (`from_ns` 19378).
- ECO 2 folded into the sources: `tb/` and `tests/cases/` equal release 2.1's (`signoff lock`), the flag's flop is an
  ordinary register on the scan chains, and `make counter-proof`, its failing copies and the bench's failing copies
  run on the folded RTL in CI; `make count-wrap-gatesim` reaches the wrap on the routed netlist and its failing
  netlist misses it. ECO 2's patches, configuration and release 2.0's frozen build left main; the metal-only ECO
  stages stay, started from release 3.0's routed DEF with an md5 check.
- The trial and its census by unit and path class (`runs/speed_grade.rst`, `make census`): no RTL change was needed
  for timing, and the latency budget still sums to 352 with one spare cycle.
- The routing margin: the fitter's carry-save tree and conv1's products, which overflowed at 908 ps, are placed with
  one empty site on each side, at a target density of 0.58. The first global route is clear at seeds 1 to 4 and at a
  density of 0.64 (`runs/congestion.rst`, Release 3.0).
- SRAM clock offsets held in a window per macro at SS and FF: every SRAM's gate hangs three levels above its leaves,
  the tree and route stages fail outside the windows, and `make targets` checks them at both corners, with a failing
  case in `make targets-fails` (`doc/plan.rst`, SRAM clock offset windows). The template store's write data take no
  hold buffer (release 2.0: six).
- `scan_en` is timed in the shift mode from its port to every SE pin, clock-gate test enable and SRAM enable, at SS
  and FF, under the locked 2.5 ns scan budget; the tree stage builds it a balanced tree of its own and fails on a
  miss, and the hand-off shift SDCs time it the same way (`doc/integration.rst`, Scan).
- High-fan-out registers cloned again from this layout's placed timing (`runs/clone.rst`, Release 3.0), the cloned
  netlist proved equal to the RTL after folding (`make equivalence-clone`).
- 432 spare cells placed, fixed, tied, off the chains and the clock tree, and checked (`make check-spares`).
- Swap requests at the period boundary (Design review, X2): `make swap-boundary-sim` runs a case for each grade's
  bench clock with requests that reach the engine in period cycles 50, 51 and 52, proved by a probe in the engine,
  and `make sims-908` runs the `swap_shift`, `lane_one` and clock-gating runs at 908 ps as well
  (`doc/verification.rst`, Swap boundary runs and Runs at 908 ps).
- The plan of the grade reviewed before the layout was settled, each finding with its failing case, fix and covering
  run or test (`doc/design_review.rst`, X1 onwards).
- Carried from earlier releases: the specification, interface, review tables and verification note; the bit-exact
  model and the cases; the clock-gating test; the `swap_shift` and `lane_one` cases; the four-state run and the scan
  shift simulation of the routed netlist; the hand-off views and their checks; the balanced clock tree and the chains
  ordered by clock leaf.

Open:

- Release 1.2's streaming goal of 26.0 mW stays missed: release 3.0 draws 29.97 mW at 1.0 GHz and 31.75 mW at
  1.1 GHz in the window, 11.8 mW of it the SRAMs' specified power. A further recovery needs a change to the engine's
  schedule (`runs/power.rst`).
- At seed 4 the global route after repair overflows by one track on the west face of the wall that the even history
  bank and the template store make; the first global route there is clear (`runs/congestion.rst`, Release 3.0).
- The tree stage checks the SRAM offsets on its estimate, which reads up to 9 ps under the routed offset; the route
  stage's check binds. The odd history bank's write data still take 61 hold buffers.
- Shift-mode hold is repaired in the tree stage only; the route stage times it again and fails on a miss, but does
  not repair it. With `scan_en` free in the shift mode the
  sign-off no longer searches the chains for crossings, and the functional inputs there are listed as a crossing
  scheme with their reason.
- The `scan_en` tree is not balanced everywhere: an inverter pair that placement left under leaf
  `scan_en_buffer_0_196` takes 1,949 SE pins 9 to 23 cells from the port, where the tree puts the others at 5, so the
  port reaches the SE pins in 205 to 1,080 ps at SS and the SS model asks for `scan_en` about 850 ps before a `clk`
  edge. Nothing misses at the 10 ns shift clock. `make scan-enable-depth` counts the cells to every SE pin and passes
  on release 3.0 only with that one chain listed (`doc/verification.rst`, scan_en depth; Design review, X4).
- The locked cases place their bus operations for the 1,002 ps bench clock, so at 908 ps `pileup`'s count reads
  land by chance (Design review, X10). The case generator takes the bench clock, and the swap boundary cases, placed
  for each grade's clock, cover the count reads at 908 ps, but the locked cases stay as they are.
- The strip's margins are thin in three places: clock skew 29.5 ps against the 30 ps bound, setup +27.5 ps against
  the +20 ps goal, and 30.31 mW against 30.90 mW. At seed 1 its route after repair leaves one track at the even
  history bank's back edge, so the flow takes seed 2. Its chains stay ordered along x, so the west-end chains run
  their scan wires about 330 um to the east pins (Design review, Y8). Its static IR drop reads 0.79%, above release
  3.0's 0.63%, with the worst point at the north weight bank.
- The strip has no ECO stage of its own: its routed database met every check, so no violation was left for one.
- Three mutants survive the sign-off's draw, as in releases 1.2 to 2.1: `c1_valid` in a conv1 row write (argued,
  not proved), the reset value of `fetch_read` (caught by `make gating-sim`) and `load_taps` (proved equivalent by
  `make mutant-proof`) (`doc/verification.rst`, Mutants).
- The proof of the cloned netlist rests on the folding script's structural check; the checker alone ends
  inconclusive on the cloned netlist (`runs/clone.rst`).
- The metal-only ECO flow has no ECO to make on release 3.0, so `make eco` stops at its start; its scripts' own tests
  run in CI.
- Antennas are not checked, since the kit's LEF has no antenna rules.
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

It runs the model's tests (the project's own checks among them: hold census, pin extract, spares, targets, ECO
wires), `signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants`, the bench at the 1.1 GHz
grade's 0.908 ns (`signoff run signoff/gigha_pur_1100mhz.toml --only design,bench`), the bench's failure cases for
the event counter and the wrap flag, the counter's and the flag's proofs and their failure cases, the clock-gating
test of the RTL, the `swap_shift` and `lane_one` cases, the swap boundary cases at both grades' clocks, the
`swap_shift`, `lane_one` and clock-gating runs again at 908 ps, the flow through placement and register cloning
(which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), the equivalence checks of the placed and the cloned netlists against the RTL, `signoff --early` on the
placed DEF, the floorplan and scan check, the spares check on the placed layout, the scan shift simulation and the
four-state run of the cloned netlist, and the failure cases of the target check and the `scan_en` depth check.
Beside them, in a second make of its own, it runs the strip's flow through placement in `build/strip/`, the
equivalence check of its placed netlist, `signoff --early` of `signoff/gigha_pur_strip.toml` on its placed DEF, and
its floorplan and scan check with its failure case. Each of the project's checks is also run on a bad input and must
reject it. The bench, which the lock keeps, reads its
cases from `tests/cases/`.

`make signoff` runs `make signoff-block` and then `make signoff-strip`, so that one part's miss does not hide the
other's verdict, and fails if either failed. `make signoff-block` builds release 3.0 to the GDS and its hand-off
views, runs the whole sign-off of
`signoff/gigha_pur_1100mhz.toml`, then the project's checks on the same build (scan shift simulation, four-state run,
targets with the SRAM offset windows, spares check, the cloned netlist's equivalence and its failure cases, pin
comparison, the gate-level wrap run and its failure case, the view checks and their failure cases), and last the whole
sign-off of `signoff/gigha_pur.toml` on the same layout (`runs/signoff.rst` gives its time). `make signoff-strip`
builds the strip in `build/strip/` to its GDS and views, runs the whole sign-off of `signoff/gigha_pur_strip.toml`,
then the same project checks on the strip's build without the pin comparison, which holds release 3.0 to release
1.3's pins. `make handoff` writes both parts' views (`build/handoff/` and `build/strip/handoff/`), and `make views`
copies a part's into `views/` or `views/gigha_pur_strip/` (`make PART=strip views`). Every flow and check target
takes `PART=strip` for the strip. Every part runs even
when an earlier one fails, and the target fails if any did. Other targets: `make synth`, `make place`, `make clone`,
`make cts`, `make route`, `make gds`, `make handoff`, `make views`, `make check-views`, `make equivalence`,
`make equivalence-clone`, `make early`, `make census`, `make scan-sim`, `make four-state`, `make targets`,
`make derate-probe`, `make congestion-map`, `make mutant-proof`, `make counter-proof`, `make event-count-fails`,
`make check-spares`, `make spares-power`, `make pins-compare`, `make pins-extract`, `make eco`, `make eco-source`,
`make eco-equivalence`, `make shift-figures`, `make gating-sim`, `make swap-shift-sim`, `make lane-one-sim`,
`make count-wrap-gatesim`, `make swap-boundary-sim`, `make sims-908`, `make scan-enable-depth`, `make duty-windows`,
`make macro-paths`, `make vt-probe`, `make pictures`, `make clean`.
Every stage writes its checkpoint to `build/flow/` (the strip's to `build/strip/`) and is redone only when its inputs'
content changes. `make eco`
applies the patches that a later change puts in `eco/` to a copy of the sources and the metal-only stages to a copy of
release 3.0's routed database, after it checks that the stages rebuilt that database's DEF (md5 `af7afd82`).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, review table, verification, integration and release notes |
| `rtl/` | one module per file, top `gigha_pur`, with `EVENT_COUNT` and `STATUS.COUNT_WRAP` |
| `tb/` | top-level testbench and the SRAM and clock-gate simulation models |
| `model/` | reference model, network generator, case generator |
| `tests/` | model tests, the bench cases, the scan and four-state benches of the netlist, the clock-gating test, the mutant and counter proofs, the project checks' test inputs |
| `constraints/` | SDC for the func mode (period by grade) and the shift mode, and the pin plans of release 3.0 and of the strip |
| `flow/` | one layout script per stage, the hand-off and view-check scripts, and the strip's settings (`strip.mk`) |
| `tools/` | tool command lines, synthesis script, equivalence job |
| `scripts/` | floorplan, view and target checks, timing census, netlist helpers, hand-off SDC writer, congestion map, ECO scripts |
| `views/` | the committed abstract, timing models and spares' list of release 3.0, and of release 3.1 in `views/gigha_pur_strip/`, generated by `make handoff` |
| `signoff/` | sign-off configurations of both grades and of the strip, the locked limits, power windows and the extract of release 1.3's pins |
| `runs/` | run table, run records and the layout pictures |
