Whole sign-off
==============

Releases 3.0 and 3.1, commit ``b9ff174``
------------------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` and then ``make handoff`` ran in a fresh clone of commit
``b9ff174`` with an empty ``build/``. ``make signoff`` ran ``make signoff-block`` and then ``make signoff-strip``. The
stages rebuilt both routed layouts bit for bit: release 3.0's DEF md5 ``af7afd82`` and the strip's ``72c0a2a6``, the
md5s of the working builds. All three whole sign-offs under the release bars ended in SIGNOFF PASS:

::

    SIGNOFF PASS gigha_pur_1100mhz: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS gigha_pur: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gigha_pur_strip: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Release 3.0's figures are those of its own release run: at 1.1 GHz 31.753 mW, setup +36.0 ps at SS, hold +8.8 ps at
FF, 11,191 um2 of cells and 550.72 MSa/s (the bench's figure, counted at its nominal 0.9079 ns; 550.66 MSa/s at
the 908 ps it ran), and at 1.0 GHz 29.97 mW and +128.0 ps. ``record`` held 18 of 18 figures in
each configuration, the 1.1 GHz ones against the row recorded again at 908 ps. For the strip ``goals`` passed 8 of 8:
power 30.307 mW in the streaming window against at most 30.90, setup +27.5 ps at SS against at least +20, cell area
11,070 um2 against at most 11,650, the die 92.34 um tall against at most 92.5 and 31,464 um2 against at most 33,000,
500 MSa/s and the latency of 352 cycles. Its ``rebuilt`` found the four committed views of ``views/gigha_pur_strip/``
equal to the fresh ones, and ``record`` held 18 of 18. The project's checks all passed on each part's own build:
scan shift through all 16 chains, the four-state run, the targets (21 met on each part), the spares check, the cloned
netlist's equivalence and its failure cases, the pin comparison (release 3.0 only), the gate-level wrap run and its
failure case, the view checks and their failure cases, and the ``scan_en`` depth check (release 3.0 with its one
listed chain, the strip with none). The target exited 0 after 5,000 s (83 minutes), and ``make handoff`` exited 0 with
the eight committed views of ``views/`` and ``views/gigha_pur_strip/`` byte-equal to the fresh ones. The clone stood
outside the working folder, so ``lock`` had nothing to compare; ``signoff lock`` in the working copy gave LOCK PASS.

The strip's verdict lines that bear on its goals::

    PASS  slack        36 of 36 items passed, 284 s
    PASS  power        4 of 4 items passed, 552 s
    PASS  drc          3 of 3 items passed, 629 s
    PASS  clocks       16 of 16 items passed, 651 s
    PASS  ir           2 of 2 items passed, 699 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Release 3.0, commit ``92ad444``
--------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` and then ``make handoff`` ran in a fresh clone of commit
``92ad444`` with an empty ``build/``. The stages rebuilt the routed layout bit for bit (DEF md5 ``af7afd82``, the md5
that ``make eco`` checks), and both whole sign-offs under the release bars ended in SIGNOFF PASS:

::

    SIGNOFF PASS gigha_pur_1100mhz: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS gigha_pur: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

At 1.1 GHz (908 ps) ``goals`` passed 8 of 8: power 31.753 mW in the streaming window against at most 32.80, setup
+36.0 ps at SS against at least +10, cell area 11,191 um2 against at most 11,650, throughput 550.72 MSa/s (counted
at the bench's nominal 0.9079 ns; 550.66 MSa/s at 908 ps) and the latency of 352 cycles. ``frozen`` held release
1.3's pins, pin order and outline, ``crossings`` passed 9 of 9 with
the shift mode's entries, ``rebuilt`` found the four committed views equal to the fresh ones, and ``record`` held 18
of 18 committed figures. At 1.0 GHz ``goals`` passed 8 of 8 (29.97 mW against at most 30.90, setup +128.0 ps against at least +20, the same area, 500 MSa/s), and ``record`` held 18 of 18; that configuration names no committed views, so ``rebuilt`` had nothing to compare. The project's checks all passed between the two sign-offs: scan shift through
all 16 chains, the four-state run, the targets (21 met, the SRAM offsets inside their windows at SS and FF, 1,436 hold
buffers, 15.6% SLVT, 25.5 ps of skew), the spares check, the cloned netlist's equivalence (EQUIVALENT) and its
failure cases, the pin comparison, the gate-level wrap run and its failure case, and the view checks of both grades'
SDCs and their failure cases. The target exited 0 after 4,619 s (77 minutes), and ``make handoff`` exited 0 with the four committed views of ``views/`` byte-equal to the fresh ones. The clone stood outside the working folder, so ``lock`` had nothing to compare;
``signoff lock`` in the working copy gave LOCK PASS.

The verdict lines of the 1.1 GHz grade::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  crossings    9 of 9 items passed, 458 s
    PASS  equiv        6 of 6 items passed, 484 s
    PASS  slack        36 of 36 items passed, 614 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  power        4 of 4 items passed, 1000 s
    PASS  drc          3 of 3 items passed, 1079 s
    PASS  ir           2 of 2 items passed, 1227 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

Release 2.1, commit ``bb402e8``
--------------------------------

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` and then ``make handoff`` ran in a fresh clone of commit
``bb402e8`` with an empty ``build/``. The stages rebuilt release 2.0's routed layout unchanged (md5 ``f4a09762``)
before ``make eco`` patched a copy, and the ECO layout came out with DEF md5 ``acd08d0e``, as in the working build.
Both whole sign-offs under the release bars ended in SIGNOFF PASS:

::

    SIGNOFF PASS gigha_pur: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF PASS gigha_pur_eco2: 30 passed; not applicable: lock, antenna, levels, faults

For ``gigha_pur_eco2``, ``frozen`` passed 9 of 9 (base layers, pins, pin order, outline, clock tree with one sink
excepted, M8, M9 and V8; 0 cells added, removed, resized or moved, 30 nets rerouted), ``equiv`` 6 of 6 in 1,094 s
under ``patience = 3``, ``goals`` 8 of 8 (setup +28.1 ps, 29.85 mW, 11,001 um2), ``rebuilt`` 4 of 4 and ``record``
18 of 18. Release 2.0's configuration passed the same way (``equiv`` in 636 s). The project's checks all passed:
scan shift through all 16 chains and the four-state run on both netlists, the targets and the spares check on both
(the ECO's against its used-spare list), the cloned netlist's equivalence and its failure cases, the ECO netlist's
equivalence with the patched RTL, the gate-level wrap run and its failure case on release 2.0's netlist, the view
checks and their failure cases, and the pin comparisons. The target exited 0 after 5,151 s (86 minutes), and
``make handoff`` exited 0 with the four committed views of ``views/`` and ``views/2.0`` byte-equal to the fresh
ones. The clone stood outside the working folder, so ``lock`` had nothing to compare. ``make
eco-equivalence-fails`` ran outside this target and ended INCONCLUSIVE, a rejection, after 16 minutes.

Release 2.0, commit ``0b484c6``
--------------------------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a fresh clone of commit ``0b484c6`` with
an empty ``build/``. The stages rebuilt the routed layout with the md5 that ``make eco`` checks (``f4a09762``), and
the whole sign-off of ``signoff/gigha_pur.toml`` under the release bars ended in SIGNOFF PASS, with 30 checks
passed. ``frozen`` held release 1.3's pins, pin order and outline against ``signoff/release_1_3_pins.def``,
``goals`` passed all 8 items (power 29.842 mW in the streaming window against at most 30.27, setup +28.1 ps against
at least +20, cell area 11,001 um2 against at most 11,400, and the locked limits' goals), ``rebuilt`` found the four
committed views equal to the fresh ones, and ``record`` held 18 of 18 committed figures. The clone stood outside
the project's working folder, so ``lock`` had nothing to compare (N/A); ``signoff lock`` in the working copy gave
LOCK PASS. The verdict lines::

    PASS  rebuilt      4 of 4 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 48 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  frozen       3 of 3 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 262 s
    PASS  placement    4 of 4 items passed, 267 s
    PASS  grid         7 of 7 items passed, 286 s
    PASS  macros       15 of 15 items passed, 307 s
    PASS  equiv        6 of 6 items passed, 310 s
    PASS  crossings    6 of 6 items passed, 316 s
    PASS  electrical   13 of 13 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 388 s
    PASS  slack        33 of 33 items passed, 395 s
    PASS  corners      11 of 11 items passed, 395 s
    PASS  lvs          7 of 7 items passed, 429 s
    PASS  gatesim      24 of 24 items passed, 608 s
    PASS  power        4 of 4 items passed, 705 s
    PASS  routing      6 of 6 items passed, 738 s
    PASS  drc          3 of 3 items passed, 739 s
    PASS  rtl          7 of 7 items passed, 745 s
    PASS  ir           2 of 2 items passed, 849 s
    PASS  exceptions   3 of 3 items passed, 961 s
    PASS  clocks       16 of 16 items passed, 961 s
    PASS  constrained  19 of 19 items passed, 961 s
    PASS  sdc          21 of 21 items passed, 961 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s

The project's checks then ran on the same build and all passed: the chain trace and the scan shift simulation
through every chain, the four-state run, the targets (hold buffers 1,211 against at most 4,000, ``clk`` skew 17.9 ps
against at most 30 ps), the spares check (432 cells in 36 clusters), the cloned netlist's equivalence with the RTL
and its failure cases, the view checks and their failure cases, and the pin comparison with release 1.3's extract.
The target took 2,103 s (35.1 minutes) and exited 0, and the machine's used memory peaked at 28.6 GB.
``make handoff`` exited 0, and its abstract, both timing models and the spares' list equal those in ``views/`` byte
for byte.

A first start of the run on ``0b484c6`` stopped after 23 s, in the scan stitch stage, when the machine's disk filled
with scratch builds; it was started again from a new clone after they were removed. An earlier release run of
commit ``3a82849``, with the same layout and the same sign-off verdict, stopped in the
project's checks at the chain trace: the tree stage drives each ``scan_out`` port from a buffer on a net of its own,
which the netlist writer joins to the port by an ``assign``, and the trace script read no ``assign``. Commit
``0b484c6`` taught the script, and the run above is on it.

Figures of the release layout at SS unless named (``doc/release.rst``, Release 2.0):

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
   * - setup slack at SS, TT, FF
     - +28.1 ps, +279.7 ps, +326.1 ps
   * - hold slack at FF, TT, SS
     - +8.2 ps, +16.1 ps, +28.0 ps
   * - power in the streaming window at TT, of which clock, macros
     - 29.842 mW, 2.73 mW, 16.1 mW
   * - IR drop
     - 0.63% (4.4 mV)
   * - ``clk`` insertion, skew, port skew, clock slew at TT
     - 286.4 ps, 17.9 ps, 7.8 ps, 34.8 ps
   * - cells after synthesis, placed, cell area, utilization
     - 66,240, 72,058, 11,001 um2, 51.8%
   * - mutants, coverage
     - 28 of 30 and 19 of 20, 99.8% of lines and 98.9% of branches
   * - wire length
     - 556,434 um

The worst setup path at SS is the fitter's multiply, from ``u_fitter.operand_b_q[34]`` to ``u_fitter.product_q[97]``
(+28.1 ps), as in earlier releases, with the validator's group sum next (+29.0 ps). The worst hold at FF is a scan
hop between MAC product registers of two lanes on different leaves, QN to SI directly (+8.2 ps).

Release 1.3, commit ``a761f26``
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a fresh clone of commit ``a761f26`` with
an empty ``build/``. The stages rebuilt release 1.2's routed DEF with its md5 (``a74ae560``), which ``make eco``
checks before it patches it, and the ECO's DEF equals the one recorded in ``runs/eco.rst`` (md5 ``d6179b92``). The
target ran the frozen design's sign-off and then the ECO's, each with the release bars:

- ``signoff/gigha_pur_eco1.toml``: SIGNOFF PASS, 30 checks passed. ``frozen`` held the start's placement, pins, pin
  order, outline and clock tree with the 33 listed exceptions, ``goals`` passed all 8 items (255 cells added, setup
  +27.8 ps, power 30.274 mW in the streaming window), and ``record`` held 18 of 18 committed figures.
- ``signoff/gigha_pur.toml`` (the frozen design): SIGNOFF FAIL on ``goals`` alone, 27 checks passed. ``power_mw`` is
  30.257 mW against the 26.0 mW goal, which ``signoff/pending`` lists and the release bars do not accept, as in
  release 1.2. ``rebuilt`` has nothing to judge, since the committed views are now the ECO's.

The clone stood outside the project's working folder, so ``lock`` had nothing to compare (N/A); ``signoff lock`` in
the working copy gave LOCK PASS. The project's checks all passed: scan shift, four-state and targets on both
netlists, the cloning equivalence and its failure cases, the view checks and their failure cases, the routed ECO
netlist EQUIVALENT to the patched RTL, and the patched bench's failure cases. The target took 3,035 s (50.6 minutes)
and exited 2, from the frozen design's verdict alone. ``make handoff`` exited 0, and its abstract and both timing
models equal those in ``views/`` byte for byte. The ECO's verdict lines::

    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  placement    4 of 4 items passed, 235 s
    PASS  grid         7 of 7 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 247 s
    PASS  mutants      2 of 2 items passed, 253 s
    PASS  frozen       6 of 6 items passed, 264 s
    PASS  crossings    6 of 6 items passed, 278 s
    PASS  macros       15 of 15 items passed, 279 s
    PASS  electrical   13 of 13 items passed, 374 s
    PASS  parasitics   3 of 3 items passed, 374 s
    PASS  corners      11 of 11 items passed, 377 s
    PASS  slack        33 of 33 items passed, 377 s
    PASS  lvs          7 of 7 items passed, 400 s
    PASS  gatesim      24 of 24 items passed, 559 s
    PASS  routing      6 of 6 items passed, 560 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  power        4 of 4 items passed, 632 s
    PASS  drc          3 of 3 items passed, 643 s
    PASS  rtl          7 of 7 items passed, 697 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  clocks       16 of 16 items passed, 820 s
    PASS  constrained  19 of 19 items passed, 820 s
    PASS  sdc          21 of 21 items passed, 820 s
    PASS  exceptions   3 of 3 items passed, 820 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gigha_pur_eco1: 30 passed; not applicable: lock, antenna, levels, faults

The frozen design's failing item::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 30.257 (at most 26) [open: 30.3 mW in the workload's streaming window against 26.0 ...]
    SIGNOFF FAIL gigha_pur (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The target check of the ECO's netlist in the same run::

    PASS  core utilization                   53.5%                            54 +- 5%
    PASS  SLVT share                         9.8% (7687 of 78302)             at most 28%
    PASS  clk insertion (mean arrival)       240.8 ps, 11601 registers        reported
    PASS  clk skew (latest - earliest)       39.9 ps, 230.8 to 270.7          reported
    PASS  hclk insertion (mean arrival)      85.8 ps, 101 registers           reported
    PASS  hclk skew (latest - earliest)      2.8 ps, 84.8 to 87.6             reported
    targets: 10 met, 0 missed

A CI rehearsal, ``.ci/run`` in a fresh clone of ``a761f26`` with an empty ``HOME``, passed in 536 s.

Release 1.2, commit ``b3b3fde``
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a fresh clone of commit ``b3b3fde`` with
an empty ``build/``. The flow rebuilt every stage, and the routed DEF equals the candidate's bit for bit (md5
``a74ae560``), so every figure equals the candidate's whole sign-off. The sign-off applied the release bars and ended
in SIGNOFF FAIL: 28 checks passed, and ``goals`` failed on ``power_mw``, 30.257 mW against the 26.0 mW goal of the
streaming window, which ``signoff/pending`` lists and the release bars do not accept. ``record`` held every figure of
the committed ``runs/signoff.csv``. The clone stood outside the project's working folder, so ``lock`` had nothing
to compare (N/A); ``signoff lock`` in a clone of the same commit beside the lock gave LOCK PASS (0 of 69 locked files
missing or changed). The project's scan shift, four-state, target, view and cloning equivalence checks passed with
their failure cases. The target took 1,793 s (29.9 minutes) and exited 2, from the sign-off's verdict alone, and
``make handoff`` found every view current and exited 0 in 5 s. The verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  structure    7 of 7 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        16 of 16 items passed, 46 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  crossings    6 of 6 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 212 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  electrical   13 of 13 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  corners      11 of 11 items passed, 330 s
    PASS  slack        33 of 33 items passed, 331 s
    PASS  macros       15 of 15 items passed, 514 s
    PASS  rtl          7 of 7 items passed, 591 s
    PASS  drc          3 of 3 items passed, 611 s
    PASS  gatesim      24 of 24 items passed, 615 s
    PASS  routing      6 of 6 items passed, 617 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  clocks       16 of 16 items passed, 632 s
    PASS  constrained  19 of 19 items passed, 632 s
    PASS  exceptions   3 of 3 items passed, 632 s
    PASS  sdc          21 of 21 items passed, 632 s
    PASS  ir           2 of 2 items passed, 749 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL gigha_pur (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, antenna, levels, faults

The same two targets ran again from a fresh clone of ``b3b3fde`` on a newly installed machine with an empty
``build/``. The routed DEF again had md5 ``a74ae560``, the sign-off gave the same 34 check verdicts (28 passed,
``goals`` failed on ``power_mw`` 30.257 mW, ``record`` 18 of 18), the project's checks passed, and the target took
2,214 s. ``make handoff`` exited 0 in 5 s, and its abstract and both timing models equal those in ``views/`` byte for
byte.

The target check of the same run::

    PASS  core utilization                   53.4%                            54 +- 5%
    PASS  SLVT share                         9.8% (7670 of 78047)             at most 28%
    PASS  clk insertion (mean arrival)       240.0 ps, 11569 registers        reported
    PASS  clk skew (latest - earliest)       25.1 ps, 230.0 to 255.1          reported
    PASS  hclk insertion (mean arrival)      85.8 ps, 101 registers           reported
    PASS  hclk skew (latest - earliest)      2.8 ps, 84.7 to 87.5             reported
    targets: 10 met, 0 missed

Release 1.2 layout: worst paths
-------------------------------

From the sign-off's own reports of the release 1.2 layout (routed DEF md5 ``a74ae560``), ``timing/func/SS/setup.rpt``
and ``timing/func/FF/hold.rpt``, the worst paths of each path group. The shift mode's worst hold paths are the same
five, and its setup paths keep over 7 ns.

.. list-table::
   :header-rows: 1

   * - check, group
     - slack
     - from
     - to
   * - setup, clk
     - +27.8 ps
     - ``u_fitter.operand_b_q[210]``
     - ``u_fitter.product_q[458]`` D
   * - setup, clk
     - +28.2 ps
     - ``u_fitter.operand_b_q[177]``
     - ``u_fitter.product_q[390]`` D
   * - setup, clk
     - +28.4 ps
     - ``u_fitter.operand_b_q[65]``
     - ``u_fitter.product_q[163]`` D
   * - setup, hclk
     - +993.7 ps
     - ``ahb_haddr[4]``
     - ``u_ahb_slave.ahb_hresp`` D
   * - setup, path delay
     - +543.2 ps
     - ``scan_in[0]``
     - ``u_regs.wt_wdata[199]`` SI
   * - hold, clk
     - +8.3 ps
     - ``u_picker.off0_q[4]`` QN
     - ``u_sample_in.count_q[20]`` SI
   * - hold, clk
     - +8.4 ps
     - ``u_engine.group_sum[139]``
     - ``u_engine.g_lane_group[7].u_lane[28].u_mac.acc[14]`` SI
   * - hold, clk
     - +8.6 ps
     - ``u_fitter.tail_q[141]``
     - ``u_fitter.g_lane[15].remain0_q[14]`` SI
   * - hold, hclk
     - +9.5 ps
     - ``ahb_hwdata[23]``
     - ``u_cdc_bridge.held_wdata[23]`` D

What limits each, and what we would try next:

- The clk setup paths are still the fitter's 16 by 16 multiply, 910 ps from an operand register through the
  partial-product adders into the product register. Since release 1.2 both registers sit behind the fitter's
  multiply gate, on two leaf buffers of one subtree, and the OCV derate takes 38 ps between the launch clock
  (262 ps) and the capture clock (224 ps). The margin fell from +37.9 to +27.8 ps because the gate adds a stage to
  both clocks, which the 5% derate widens. Next we would put SLVT cells on the adder chain (SLVT stands at 9.8% of
  a 28% cap), or split the multiply into two stages, which the fitter's 17-cycle schedule can absorb.
- The hclk and path-delay groups keep over half a nanosecond and need nothing.
- The worst hold paths are scan hops from a register's QN to the next register's SI with no logic between, here
  from a register behind the picker's decision gate (142 ps) to one on a free leaf (160 ps). The 18 ps of skew,
  8 ps of hold uncertainty and 6 ps of hold time leave +8.3 ps after the flow's repair to a 10 ps margin. The
  crossing's held write data keep +9.5 ps. Next we would order each chain so that neighbours share a leaf buffer,
  which removes the skew these hops see, and which the new gated subtrees make more frequent.

Release 1.1, commit ``0d957e3``
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a fresh clone of commit ``0d957e3`` with
an empty ``build/``. The sign-off applied the release bars, with nothing open, and passed with 30 checks, ``record``
judged against the committed ``runs/signoff.csv``. The project's scan shift, four-state, target, view and cloning
equivalence checks passed with their failure cases. The whole target took 1,756 s (29.3 minutes) and exited 0,
``make handoff`` found every view current and exited 0 in 5 s, and the machine's used memory peaked at 27.0 GB. The
routed DEF equals the candidate's bit for bit (md5 ``67950c6d``), so every figure equals the candidate run below. The
verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 30 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 43 s
    PASS  bench        16 of 16 items passed, 47 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 90 s
    PASS  crossings    6 of 6 items passed, 109 s
    PASS  mutants      2 of 2 items passed, 207 s
    PASS  macros       15 of 15 items passed, 220 s
    PASS  equiv        6 of 6 items passed, 237 s
    PASS  lvs          7 of 7 items passed, 303 s
    PASS  electrical   13 of 13 items passed, 320 s
    PASS  parasitics   3 of 3 items passed, 322 s
    PASS  slack        33 of 33 items passed, 324 s
    PASS  corners      11 of 11 items passed, 324 s
    PASS  gatesim      24 of 24 items passed, 543 s
    PASS  routing      6 of 6 items passed, 568 s
    PASS  power        4 of 4 items passed, 585 s
    PASS  drc          3 of 3 items passed, 599 s
    PASS  rtl          7 of 7 items passed, 642 s
    PASS  exceptions   3 of 3 items passed, 656 s
    PASS  clocks       16 of 16 items passed, 656 s
    PASS  constrained  19 of 19 items passed, 656 s
    PASS  sdc          21 of 21 items passed, 656 s
    PASS  ir           2 of 2 items passed, 721 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gigha_pur: 30 passed; not applicable: frozen, antenna, levels, faults

The same target ran again from a fresh clone of ``0d957e3`` on the newly installed machine, after release 1.2's
second run. The routed DEF again had md5 ``67950c6d``, the sign-off ended in SIGNOFF PASS with the release bars (29
passed, ``lock`` N/A since the clone stood outside the project's working folder), the project's checks passed
(targets: 10 met), and the target took 2,258 s and exited 0.

Release 1.1 candidate, layout of commit ``5cf84b4``
---------------------------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran on the layout first built at commit ``5cf84b4`` (routed DEF md5
``67950c6d``), with the abstract and timing models of that layout copied into ``views/`` first. The whole sign-off
ended in SIGNOFF PASS, wrote its figures to ``runs/signoff.csv`` (so ``record`` was not judged), and the project's
scan shift, four-state, target, view and cloning equivalence checks passed with their failure cases. The machine's
used memory peaked at 27.7 GB, with a CI rehearsal running beside it. The verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 42 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  crossings    6 of 6 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  lvs          7 of 7 items passed, 286 s
    PASS  parasitics   3 of 3 items passed, 456 s
    PASS  electrical   13 of 13 items passed, 456 s
    PASS  slack        33 of 33 items passed, 457 s
    PASS  corners      11 of 11 items passed, 457 s
    PASS  equiv        6 of 6 items passed, 504 s
    PASS  power        4 of 4 items passed, 594 s
    PASS  macros       15 of 15 items passed, 680 s
    PASS  routing      6 of 6 items passed, 681 s
    PASS  rtl          7 of 7 items passed, 681 s
    PASS  clocks       16 of 16 items passed, 733 s
    PASS  constrained  19 of 19 items passed, 733 s
    PASS  exceptions   3 of 3 items passed, 733 s
    PASS  sdc          21 of 21 items passed, 733 s
    PASS  ir           2 of 2 items passed, 844 s
    PASS  gatesim      24 of 24 items passed, 902 s
    PASS  drc          3 of 3 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1043 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gigha_pur: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 candidate
     - release 1.0
   * - power in the workload at TT
     - 22.27 mW
     - 37.71 mW
   * - setup at SS, hold at FF (func)
     - +37.9 ps, +7.6 ps
     - +37.3 ps, +8.5 ps
   * - setup at SS (shift)
     - +7.19 ns
     - +7.20 ns
   * - clk insertion (mean register arrival) at SS, skew (latest minus earliest register arrival), port registers
       from the mean
     - 250.9 ps, 30.2 ps, 15.9 ps
     - 228.3 ps, 20.8 ps, 6.6 ps
   * - clock pin slew at TT
     - 24.8 ps
     - 24.3 ps
   * - static IR drop
     - 0.69% (4.9 mV)
     - 0.73% (5.1 mV)
   * - cells after synthesis, placed
     - 66,085, 76,173
     - 66,735, 77,981
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.8%, 99.1%
     - 29 of 30, 19 of 20; 99.8%, 99.1%

The clock insertion grew by 22.6 ps with the 47 new gates, whose subtrees hang one gate deeper, and the port
registers moved with it: the worst stands 15.9 ps from the mean, under the 50 ps allowed. The hand-off SDCs and
models carry the new arrivals.

Release 1.0 rebuilt from its own checkout
-----------------------------------------

After the lock gained the testbench and its cases, ``make signoff SIGNOFF_FLAGS="-j 8"`` ran in a fresh clone of
release 1.0's commit ``349073e`` with an empty ``build/``, during the work on release 1.1. It rebuilt every stage to
the same routed DEF (md5 ``7cd80210``), the whole sign-off ended in SIGNOFF PASS with 30 checks passed and
``record`` judged against release 1.0's own ``runs/signoff.csv``, and the project's own checks passed. The target
took 1,749 s and exited 0, with other runs on the machine. The verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 38 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  placement    4 of 4 items passed, 48 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  crossings    6 of 6 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 295 s
    PASS  electrical   13 of 13 items passed, 398 s
    PASS  parasitics   3 of 3 items passed, 403 s
    PASS  corners      11 of 11 items passed, 404 s
    PASS  slack        36 of 36 items passed, 405 s
    PASS  equiv        6 of 6 items passed, 675 s
    PASS  macros       15 of 15 items passed, 768 s
    PASS  exceptions   3 of 3 items passed, 865 s
    PASS  constrained  19 of 19 items passed, 865 s
    PASS  clocks       16 of 16 items passed, 866 s
    PASS  sdc          21 of 21 items passed, 866 s
    PASS  routing      6 of 6 items passed, 966 s
    PASS  power        4 of 4 items passed, 987 s
    PASS  gatesim      24 of 24 items passed, 1080 s
    PASS  ir           2 of 2 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1227 s
    PASS  mutants      2 of 2 items passed, 1285 s
    PASS  rtl          7 of 7 items passed, 1290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gigha_pur: 30 passed; not applicable: frozen, antenna, levels, faults

``make signoff`` ran again from a fresh clone of ``349073e`` on the newly installed machine, after release 1.2's
second run. It rebuilt the same routed DEF (md5 ``7cd80210``), the sign-off ended in SIGNOFF PASS (29 passed,
``lock`` N/A since the clone stood outside the project's working folder), the project's checks passed (targets: 6
met), and the target took 1,296 s and exited 0.

Release 1.0, commit ``349073e``
-------------------------------

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in a fresh clone of commit ``349073e`` with
an empty ``build/``. The sign-off applied the release bars, with nothing open, and passed. The whole target took
1,108 s (18.5 minutes, all cores for the sign-off) and exited 0, ``make handoff`` found every view current and
exited 0, and the machine's used memory peaked at 26.8 GB. The routed DEF equals the recorded layout's bit for bit
(md5 ``7cd80210``), and every figure equals the run of ``562aadf`` below. The verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 41 s
    PASS  bench        16 of 16 items passed, 44 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  crossings    6 of 6 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 189 s
    PASS  macros       15 of 15 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 256 s
    PASS  parasitics   3 of 3 items passed, 262 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  corners      11 of 11 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  power        4 of 4 items passed, 514 s
    PASS  drc          3 of 3 items passed, 590 s
    PASS  constrained  19 of 19 items passed, 594 s
    PASS  clocks       16 of 16 items passed, 594 s
    PASS  exceptions   3 of 3 items passed, 594 s
    PASS  sdc          21 of 21 items passed, 594 s
    PASS  routing      6 of 6 items passed, 614 s
    PASS  ir           2 of 2 items passed, 652 s
    PASS  rtl          7 of 7 items passed, 668 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gigha_pur: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks passed as in the run below: scan shift, four-state, targets (SLVT 8.9%), the view checks
and the cloning equivalence, each with its failure case. The hand-off views of this run:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
   * - ``gigha_pur.gds``
     - 134,919,964
   * - ``gigha_pur.lef``
     - 43,159
   * - ``gigha_pur_ss.lib``
     - 712,636
   * - ``gigha_pur_ff.lib``
     - 708,761
   * - ``gigha_pur.v``
     - 10,036,124
   * - ``gigha_pur.spef``
     - 94,668,412
   * - ``gigha_pur_func_ss.sdc``, ``gigha_pur_func_ff.sdc``
     - 4,623 each
   * - ``gigha_pur_shift_ss.sdc``, ``gigha_pur_shift_ff.sdc``
     - 4,563 each

Clean checkout, commit ``562aadf``
----------------------------------

``make signoff SIGNOFF_FLAGS="-j 8"`` ran as one command in a fresh clone of commit ``562aadf`` with an empty
``build/``: synthesis to GDS (about 4 minutes), the hand-off views, the whole ``signoff run
signoff/gigha_pur.toml -j 8`` in func and shift with ``record`` judged against the committed ``runs/signoff.csv``
(not written by this run), then the scan shift, four-state, target, view and cloning equivalence checks with their
failure cases. It took 1,600 s (26.7 minutes) and exited 0. The machine's used memory peaked at 23.7 GB. The routed
DEF equals the one of the ``--record`` run bit for bit (md5 ``7cd80210``). The verdict lines::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 44 s
    PASS  bench        16 of 16 items passed, 51 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  placement    4 of 4 items passed, 64 s
    PASS  crossings    6 of 6 items passed, 116 s
    PASS  grid         7 of 7 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  lvs          7 of 7 items passed, 308 s
    PASS  electrical   13 of 13 items passed, 418 s
    PASS  parasitics   3 of 3 items passed, 420 s
    PASS  slack        36 of 36 items passed, 422 s
    PASS  corners      11 of 11 items passed, 423 s
    PASS  macros       15 of 15 items passed, 457 s
    PASS  equiv        6 of 6 items passed, 570 s
    PASS  power        4 of 4 items passed, 629 s
    PASS  constrained  19 of 19 items passed, 730 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  sdc          21 of 21 items passed, 730 s
    PASS  exceptions   3 of 3 items passed, 730 s
    PASS  routing      6 of 6 items passed, 823 s
    PASS  gatesim      24 of 24 items passed, 873 s
    PASS  ir           2 of 2 items passed, 885 s
    PASS  drc          3 of 3 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1037 s
    PASS  rtl          7 of 7 items passed, 1132 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gigha_pur: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks all passed: ``SCAN PASS`` (16 of 16 chains shift correctly), ``FOUR-STATE PASS``, the
target check (utilization 53.6%, SLVT 8.9% of 77,977 cells), ``make check-views`` (nine timer and layout sessions
with ``VIEW PASS``, LEF, Liberty and GDS pins agreeing), ``make equivalence-clone`` (15 copies of 7 registers folded,
EQUIVALENT), and the failure case of each of these. The same command on commit ``82bb520``, which builds the same
layout, had passed in the same way in 1,592 s.

The main figures of this run, which the README's table gives:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +37.3 / +310.4 / +369.5 ps
   * - hold slack, func, FF / TT / SS
     - +8.5 / +14.7 / +25.2 ps
   * - setup slack, shift, SS
     - +7,197 ps
   * - clk insertion (mean register arrival) at SS, skew (latest minus earliest register arrival), port registers
       from the mean
     - 228.3 ps, 20.8 ps, 6.6 ps
   * - static IR drop
     - 0.73% (5.1 mV)
   * - power in the workload at TT
     - 37.7 mW, 26.0 mW of it in the SRAM macros
   * - router and DRC violations
     - 0, 0 (50,120 markers in the 14 rules that stock blocks also break)
   * - utilization, placed cells
     - 53.6%, 77,981
   * - die
     - 252.72 x 128.52 um, 32,479.6 um2 (goal 32,400 to 32,480 um2)
   * - mutants, coverage
     - 29 of 30 and 19 of 20; 99.8% of lines, 99.1% of branches

Worst paths
-----------

From the sign-off's own reports of the final layout (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``),
the three worst setup paths at SS in each path group and the three worst hold paths at FF:

.. list-table::
   :header-rows: 1

   * - check, group
     - slack
     - from
     - to
   * - setup, clk
     - +37.3 ps
     - ``u_fitter.operand_b_q[210]``
     - ``u_fitter.product_q[460]`` D
   * - setup, clk
     - +42.7 ps
     - ``u_fitter.operand_b_q[210]``
     - ``u_fitter.product_q[461]`` D
   * - setup, clk
     - +43.2 ps
     - ``u_fitter.operand_b_q[2]``
     - ``u_fitter.product_q[31]`` D
   * - setup, hclk
     - +1,037.7 ps
     - ``ahb_haddr[4]``
     - ``u_ahb_slave.ahb_hresp`` D
   * - setup, hclk
     - +1,069.5 ps
     - ``ahb_haddr[4]``
     - ``u_ahb_slave.state[1]`` D
   * - setup, hclk
     - +1,104.7 ps
     - ``ahb_hsel``
     - ``u_ahb_slave.state[0]`` D
   * - setup, path delay
     - +567.5 ps
     - ``scan_in[2]``
     - ``u_engine.u_lane[18].u_mac.acc[31]`` SI
   * - setup, path delay
     - +581.9 ps
     - ``scan_in[8]``
     - ``u_engine.u_lane[17].u_mac.acc[27]`` SI
   * - setup, path delay
     - +583.4 ps
     - ``scan_in[14]``
     - ``u_history.rd_odd_data[0]`` SI
   * - hold, clk
     - +8.5 ps
     - ``u_engine.group_sum[43]``
     - ``u_engine.u_lane[21].u_mac.acc[12]`` SI
   * - hold, clk
     - +8.5 ps
     - ``u_engine.conv4_bias[89]``
     - ``u_engine.conv3_bias[91]`` SI
   * - hold, clk
     - +8.8 ps
     - ``u_engine.act_channel[1]``
     - ``u_engine.cell_even`` SI

What limits each, and what we would try next:

- The clk setup paths are the fitter's 16 by 16 multiply, from an operand register through the partial-product
  adders (four to eight FAx1 in series) into the product register, 905 ps of data path. The operand registers sit
  behind the fitter's clock gate and are clocked at 245 ps, while the ungated product registers are clocked at
  213 ps, so the capture edge comes 32 ps before the launch edge's insertion. Next we would delay the product
  registers' leaf (``insert_buffer -load_pins`` after the tree), which their own paths into the fitter's
  accumulation can afford, or move SLVT cells onto the adder chain, since SLVT stands at 8.9% of a 28% cap.
- The hclk setup paths run from the AHB-Lite inputs, which arrive 1.1 ns into the 2.5 ns period, through the slave's
  address decode (about 300 ps). They have a nanosecond to spare and need nothing.
- The path-delay group holds the scan inputs in the func mode, bounded to 1 ns with clock latency ignored. An input
  buffer and five hold buffers on each (about 170 ps) are what repair added against their minimum input delay of 0,
  and the paths keep over 560 ps.
- The three worst hold paths are scan hops from a register's QN to the next register's SI with no logic between.
  The capture register is clocked about 19 ps after the launch register, and the hold uncertainty is 8 ps, so the
  flow's repair to a 10 ps margin ends 8.5 ps over at sign-off. The hclk group's worst are the AHB-Lite write data
  inputs into the crossing's held registers (+10.2 ps). Next we would order each chain so that neighbours share a
  leaf buffer, which removes the skew these hops see.

First pass, commit ``fd84cf9``
------------------------------

``make signoff`` steps, run by hand on commit ``fd84cf9``: ``make gds`` rebuilt every stage from synthesis with
the frozen outline and the cloning stage, then ``signoff run signoff/gigha_pur.toml --record`` ran every check on
the routed layout in 18 minutes, and wrote ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 596 s
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed, 589 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed, 878 s
    PASS  gatesim      24 of 24 items passed, 674 s
    PASS  drc          3 of 3 items passed, 880 s
    PASS  lvs          7 of 7 items passed, 490 s
    PASS  ir           2 of 2 items passed
    PASS  power        4 of 4 items passed, 829 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gigha_pur: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then passed on the same build: the scan shift through all 16 chains
(``make scan-sim``), the four-state run (``make four-state``) and the target check (``make targets``).

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off (no cloning)
     - this run
   * - setup slack, func, SS / TT / FF
     - +27.0 / +301.0 / +353.9 ps
     - +31.9 / +303.0 / +350.5 ps
   * - hold slack, func, FF / TT / SS
     - +9.0 / +15.4 / +24.2 ps
     - +7.7 / +12.2 / +14.0 ps
   * - setup slack, shift, SS
     - +7,218 ps
     - +7,223 ps
   * - clk insertion (mean register arrival) at SS, skew (latest minus earliest register arrival)
     - 260 ps, 19 ps
     - 249 ps, 29 ps
   * - port register skew from the mean
     - 5.0 ps
     - 13.4 ps
   * - clock pin slew at TT
     - 24.3 ps
     - 23.8 ps
   * - static IR drop
     - 0.73%
     - 0.73% (5.1 mV)
   * - power in the workload at TT
     - 38.0 mW
     - 37.9 mW, 25.9 mW of it in the SRAM macros
   * - router and DRC violations
     - 0, 0
     - 0, 0 (50,947 markers in the 13 rules that stock blocks also break)
   * - utilization, placed cells
     - 53.6%, 77,798
     - 53.6%, 77,751
   * - SLVT share of cells
     - 10.7%
     - 10.2%
   * - die, core
     - 252.72 x 128.52 um, 248.4 x 124.2 um
     - the same

A second run in between, on the first cloned layout, failed ``rtl`` on the clones of the requantization shift
(``runs/clone.rst``), which the cloning stage now leaves single.

What that run left out
~~~~~~~~~~~~~~~~~~~~~~

- The SRAM macros have typical timing views only, so paths through them, their power and the IR drop are
  estimates. The sign-off derates them by 10%.
- DRC ran on 68 of the die's 338 windows, and the macros are black boxes taken as their LEF pins, in DRC and in
  LVS. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices.
- IR drop is static, fed at the block's 12 M9 pin shapes per net. The chip's share of the 2% budget is not known
  here.
- 1,169 of the 35,899 compare points of the ``rtl`` check rest on random runs rather than a proof (the restorer's
  and conv1's split products).
- The equivalence tool has no proof of the cloned netlist (``runs/clone.rst``). The sign-off's ``equiv`` and
  ``rtl`` checks stand for it.
