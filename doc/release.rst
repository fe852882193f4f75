Release 3.1
===========

Release 3.1 of ``gigha_pur`` is the strip derivative: release 3.0's RTL laid out a second time in a strip outline of
340.74 x 92.34 um (an 88.02 um core), for a chip that stacks 16 channels in one column along a 1,480 um ADC edge.
Its level is ``gigha_pur_strip``, signed off at 1.0 GHz (1,000 ps, 500 MSa/s). The top module, ports, clocks,
modes, port budgets, latency of 352 core cycles, register map, function, bench and cases are release 3.0's, and
every pin stands on the west or east end (Gigha-PUR integration, Strip derivative (release 3.1)).

``make PART=strip`` builds its routed layout from the sources in ``build/strip`` (DEF md5 ``72c0a2a6``), from the
settings in ``flow/strip.mk`` and the same stage scripts as release 3.0, whose settings and layout stay as they are.
``make PART=strip handoff`` writes its views into ``build/strip/handoff``, and the abstract, timing models and spare
list are committed in ``views/gigha_pur_strip/``. The sign-off configuration is ``signoff/gigha_pur_strip.toml``,
with release 3.0's 1.0 GHz limits and goals and the die at most 92.5 um tall and 33,000 um2. ``make signoff``
signs off both parts, and ``make signoff-strip`` the strip alone.

Release 3.1 is commit ``b9ff174``, from which both parts build. Its release run from a fresh clone (``make signoff
SIGNOFF_FLAGS=--release THREADS=8``, then ``make handoff``) rebuilt both routed layouts bit for bit (release 3.0's
DEF md5 ``af7afd82`` and the strip's ``72c0a2a6``) and gave SIGNOFF PASS in all three configurations: the strip at
30.31 mW, +27.5 ps and 11,070 um2, release 3.0 at 1.1 GHz at 31.75 mW and +36.0 ps and at 1.0 GHz at 29.97 mW and
+128.0 ps. Every project check passed on each part's build, the target exited 0 after 5,000 s, and ``make handoff``
exited 0 with every committed view byte-equal to the fresh one (``runs/signoff.rst``, Releases 3.0 and 3.1).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - where
     - cost
   * - strip outline, 336.42 x 88.02 um core of 326 rows, and every pin on M4 at the west and east ends from a
       generated pin plan, with AHB-Lite on the east edge
     - ``flow/strip.mk`` (``CORE_SIZE``, ``PIN_FILE``), ``constraints/gigha_pur_strip_pins.tcl``,
       ``scripts/strip_pins.py``
     - none, die 31,464 um2 against 32,480 um2
   * - SRAM places: the weight banks diagonally in the middle of the lane array (x 120 and 183.25 um) with a 30 um
       channel between their pin edges, the history banks at x 233.0 and 279.72 um on the south edge with a 30 um
       fitter gap, and the template store on the north edge over the gap, facing west, with no soft blockage
     - ``MACRO_PLACES``, ``SOFT_BLOCKAGES`` (empty)
     - none
   * - every other M6 strap of release 3.0's grid (8.64 um pitch), for the strip's horizontal wiring
     - ``PDN_M6_PITCH``
     - half the M6 straps
   * - routability-driven placement counts the capacity that global routing holds back (M2 0.35, M3 0.30, M4 0.25,
       M5 0.15, M6 and M7 0.10), at placement seed 2
     - ``PLACE_ROUTING_ADJUSTMENT``, ``PLACE_SEED``, ``flow/global_place.tcl``
     - none
   * - the tree's root buffer just inside the ``clk`` port on the core edge nearest to it, the east edge here
     - ``flow/cts.tcl``
     - none, release 3.0's tree is unchanged
   * - an SRAM gate's tap climbs the tree until its SRAM leads the registers by at least 65 ps at SS and 32 ps at FF
       on placement estimates
     - ``SRAM_CLOCK_OFFSET_AIM``, ``flow/cts.tcl``
     - none (the odd history bank's tap moved up)
   * - ``scan_en``'s port buffer just inside the port on the nearest core edge, a trunk with a buffer at most every
       60 um to the tree's root, and placement's inverters taken off the net as well as its buffers
     - ``SCAN_ENABLE_TRUNK_STEP``, ``SCAN_ENABLE_INVERTERS``, ``flow/scan_enable.tcl``,
       ``scripts/scan_enable_depth.py``
     - 3 trunk buffers
   * - the route stage times the shift mode's hold again on its own extraction, at SS and FF, and fails on a miss
     - ``flow/route.tcl``
     - none
   * - chain tracing passes the clock inverters that repair puts on a scan hop
     - ``flow/scan_common.tcl``
     - none
   * - the strip's sign-off configuration, a sign-off target for each part, a floorplan check that holds the strip to
       its outline, pin sides and SRAM orientations with a failing case, and the strip's checks in CI
     - ``signoff/gigha_pur_strip.toml``, ``signoff/gigha_pur_strip.limits.toml``, ``Makefile``,
       ``scripts/check_floorplan.py``, ``tests/cases/bad_strip_floorplan.def``
     - none

Figures
-------

The figures come from the whole sign-off of ``signoff/gigha_pur_strip.toml`` on the layout of DEF md5 ``72c0a2a6``,
which ended in SIGNOFF PASS with every goal met and the committed views equal to the built ones, from ``make
PART=strip targets`` on the sign-off's extraction, and from the route stage's reports in ``build/strip/reports/``. Release 3.0's figures at 1.0 GHz are those of Release 3.0 below.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.1
     - release 3.0 at 1.0 GHz
   * - power in the workload's streaming window at TT (goal at most 30.90 mW)
     - 30.31 mW
     - 29.97 mW
   * - setup slack at SS (goal at least +20 ps), hold slack at FF
     - +27.5 ps, +9.8 ps
     - +128.0 ps, +8.8 ps
   * - throughput, latency
     - 500.0 MSa/s, 352 cycles
     - the same
   * - cell area (goal at most 11,650 um2), cells after synthesis and placed, utilization
     - 11,070 um2, 66,147 and 73,036, 54.2%
     - 11,191 um2, 67,580 and 73,980, 52.4%
   * - die (at most 92.5 um tall and 33,000 um2)
     - 340.74 x 92.34 um, 31,464 um2
     - 252.72 x 128.52 um, 32,480 um2
   * - wire length, vias
     - 600,870 um, 780,939
     - not among its figures
   * - ``clk`` insertion and skew at SS, port register skew
     - 348.5 ps and 29.5 ps, 15.4 ps
     - 295.9 ps and 25.5 ps, 17.3 ps
   * - SRAM clock offsets at SS and FF (release 3.1: ``make targets`` on the sign-off's extraction, release 3.0: route
       stage)
     - 58.4 to 87.5 ps and 41.1 to 56.7 ps, all inside their windows
     - 73.6 to 103.4 ps and 36.4 to 63.5 ps
   * - scan flops and chains
     - 11,703 on 16 chains (773 or 774 a ``clk`` chain, 101 on ``hclk``)
     - the same
   * - ``scan_en`` cells from the port to every SE pin
     - 8, with a trunk of 3 buffers
     - 5
   * - shift hold at SS and FF on the route stage's extraction
     - +25.2 ps and +8.8 ps
     - +26.7 ps and +10.1 ps (route stage at commit ``7080b1b``)
   * - IR drop
     - 0.79% (5.51 mV)
     - 0.63% (4.4 mV)
   * - global route overflow before and after repair (``build/strip/logs/11_route.log``), router and DRC violations
     - 0 and 0, 0, 0
     - not among its figures
   * - spare cells
     - 432 in 36 clusters, unused
     - the same
   * - mutants, coverage
     - 28 of 30 and 19 of 20; 99.6% of lines and 98.6% of branches
     - the same

Known limitations
-----------------

- Static IR drop is 0.79% (5.51 mV), above release 3.0's 0.63%, near which the specification expected it to stay.
  The worst point is at weight bank 1's supply pins at about (202.0, 66.6) um, below the band at the north edge that
  M7 alone feeds (Design review, Y9). It is well inside the 2% limit, and the grid is unchanged.
- The chains are still cut by clock leaf along x with their ends toward the south edge, so the chains at the west
  end run their ``scan_in`` and ``scan_out`` wires about 330 um to the east pins (Design review, Y8).
- At seed 1 the global route after repair leaves one track of overflow at the even history bank's back edge. The
  first global route is clear at seeds 1 to 4 and at a density of 0.64, and the flow takes seed 2.
- Release 1.3's pin comparison does not apply to the strip, and no earlier strip exists to freeze against.
- Carried from release 3.0: typical-only SRAM views, DRC on a sample of windows (70 of 350), LVS without device
  extraction, three mutant survivors, the cloned netlist's proof resting on the folding script, and release 1.2's
  26.0 mW streaming goal missed.

Release 3.0
===========

Release 3.0 of ``gigha_pur`` is commit ``92ad444``: the 1.1 GHz speed grade of the channel, laid out again from RTL with
``STATUS.COUNT_WRAP`` in the sources, and signed off as one layout at 1.1 GHz (908 ps, 550 MSa/s) and at 1.0 GHz
(500 MSa/s). ``make`` builds its routed layout from the sources (DEF md5 ``af7afd82``). It keeps release 2.1's
outline, pins, pin order, fabric clock, absolute port budgets, latency of 352 core cycles, register map and function.
The sign-off configurations are ``signoff/gigha_pur_1100mhz.toml`` (1.1 GHz limits) and ``signoff/gigha_pur.toml``
(1.0 GHz limits), and the release run is recorded in ``runs/signoff.rst`` (Release 3.0).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - where
     - cost
   * - ECO 2 folded into the RTL, model, case generator and bench; the flag's flop is an ordinary scan register
     - ``rtl/pur_regs.v``, ``model/``, ``tb/``, ``tests/cases/``
     - one flop on the chains
   * - functional SDC with the period by grade (908 ps for the build, 1,000 ps for the 1.0 GHz sign-off), two
       sign-off configurations and design files, hand-off SDCs for each grade
     - ``constraints/gigha_pur_func.sdc``, ``signoff/``, ``design_1100mhz.json``
     - none
   * - the trial at 908 ps and its census by unit and path class; no stage added
     - ``flow/census.tcl``, ``scripts/census.py``, ``runs/speed_grade.rst``
     - none
   * - the fitter's carry-save tree and conv1's products placed with padding, target density 0.58
     - ``flow/common.tcl`` (``pad_cones``), ``PADDED_CONES``, ``PLACE_DENSITY``
     - none in area; slack at the clock tree varies by seed
   * - every SRAM's clock gate three levels above its leaves, the offsets held in windows at SS and FF by the tree
       and route stages and ``make targets``
     - ``flow/sram_offsets.tcl``, ``SRAM_OFFSET_WINDOWS``, ``scripts/targets.py``
     - none
   * - ``scan_en`` timed in the shift mode from its port, a balanced tree of its own, shift hold repaired at SS and
       FF in the tree stage; the hand-off shift SDCs time it too
     - ``constraints/gigha_pur_shift.sdc``, ``flow/scan_enable.tcl``, ``scripts/handoff_sdc.py``
     - 294 buffers in place of placement's 224
   * - release 2.0's frozen build, ECO 2's patches and configuration and ``views/2.0`` leave main; the metal-only
       ECO stages start from release 3.0's routed DEF
     - ``Makefile``, ``eco/``
     - none

Figures
-------

The figures come from the whole sign-off with ``--record`` of each configuration and from ``make targets`` on the
routed layout (DEF md5 ``af7afd82``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 at 1.1 GHz
     - release 3.0 at 1.0 GHz
     - release 2.1
   * - power in the workload's streaming window at TT (goals at most 32.80 and 30.90 mW)
     - 31.75 mW (release run at 908 ps)
     - 29.97 mW
     - 29.85 mW
   * - setup slack at SS (goals at least +10 and +20 ps), hold slack at FF
     - +36.0 ps, +8.8 ps
     - +128.0 ps, +8.8 ps
     - +28.1 ps, +8.2 ps
   * - throughput, latency
     - 550.66 MSa/s at 908 ps (550.72 counted at the bench's nominal 0.9079 ns), 352 cycles
     - 500.0 MSa/s, 352 cycles
     - 500 MSa/s, 352 cycles
   * - cell area (goal at most 11,650 um2), cells after synthesis and placed, utilization
     - 11,191 um2, 67,580 and 73,980, 52.4%
     - the same layout
     - 11,001 um2, 66,062 and 72,058, 51.8%
   * - ``clk`` insertion and skew at SS, port register skew
     - 295.9 ps and 25.5 ps, 17.3 ps
     - the same layout
     - 286.4 ps and 17.9 ps, 7.8 ps
   * - SRAM clock offsets at SS and FF (route stage)
     - 73.6 to 103.4 ps and 36.4 to 63.5 ps, all inside their windows
     - the same layout
     - 52 to 107 ps and 31 to 67 ps, no window
   * - scan flops and chains
     - 11,703 on 16 chains (773 or 774 a ``clk`` chain, 101 on ``hclk``)
     - the same
     - 11,700, the flag's flop off the chains
   * - IR drop
     - 0.65%
     - 0.63% (4.4 mV)
     - 0.63%
   * - mutants, coverage
     - 28 of 30 and 19 of 20; 99.6% of lines and 98.6% of branches
     - the same
     - the same

Known limitations
-----------------

- Release 1.2's 26.0 mW streaming goal stays missed.
- At seed 4 the global route after repair overflows by one track at the wall of the even history bank and the
  template store; the first global route is clear at seeds 1 to 4 and at a density of 0.64.
- Shift hold on ``scan_en`` is repaired in the tree stage alone; the sign-off no longer searches the chains for
  crossings in the shift mode.
- The odd history bank's write data take 61 hold buffers at its offset.
- Carried: typical-only SRAM views, sampled DRC, LVS without device extraction, three mutant survivors, the cloned
  netlist's proof resting on the folding script.

Release 2.1
===========

Release 2.1 of ``gigha_pur`` is commit ``bb402e8``: release 2.0 with ECO 2, which adds ``STATUS.COUNT_WRAP`` (bit 5,
a sticky flag that ``EVENT_COUNT`` has wrapped, write 1 to clear) in the metal layers alone, from 12 of release
2.0's spare cells (Gigha-PUR channel specification, ECO 2). ``make`` builds it as release 2.0 and the ECO on it:
the stages rebuild release 2.0's routed layout from the unchanged sources (md5 ``f4a09762``), and ``make eco``
applies the patches in ``eco/`` to a copy and the metal-only stages to a copy of the database (ECO DEF md5
``acd08d0e``). Every cell, fill and the base layers, M1, M8, M9, the outline, pins, pin order, clock tree cells,
chains, latency and the rest of the register map are release 2.0's. The sign-off configurations are
``signoff/gigha_pur.toml`` (release 2.0) and ``signoff/gigha_pur_eco2.toml`` (release 2.1), and the release run is
recorded in ``runs/signoff.rst`` (Release 2.1).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - where
     - cost
   * - ``STATUS.COUNT_WRAP``, with the model, case generator and bench that check it, as patches on a copy
     - ``eco/01_count_wrap_rtl.patch``, ``eco/02_count_wrap_model.patch``, ``eco/03_count_wrap_bench.patch``
     - one flop and 11 gates from the spares
   * - the flag proved at the register block's ports, with failure cases, and run through the AHB-Lite port on the
       routed netlist
     - ``tests/formal/count_wrap*``, ``tests/count_wrap/``, ``make counter-proof``, ``make count-wrap-gatesim``
     - none
   * - metal-only ECO stages: patch, spare map, connect, route with every other wire held, final timing and wire
       compare
     - ``scripts/eco_spares.py``, ``scripts/eco_wires.py``, ``flow/eco_connect.tcl``, ``flow/eco_route.tcl``,
       ``flow/eco_final.tcl``
     - 30 nets rerouted on M2 to M7 and V1 to V6
   * - the spares check takes a list of used spares with their nets
     - ``scripts/check_spares.py``, ``views/gigha_pur_spares.txt``
     - none
   * - hand-off netlist without ``assign`` statements, SPEF with the same port nets, models with ``scan_en``'s
       setup and hold, each with a view check and its failure case
     - ``flow/handoff_netlist.tcl``, ``scripts/handoff_spef.py``, ``scripts/check_views.py``
     - none
   * - the locked bench reads ``tests/cases/`` again, and the copy into ``build/eco/src`` is gone
     - ``tb/gigha_pur_tb.sv``, ``Makefile``
     - none

Figures
-------

The figures come from the sign-off of ``signoff/gigha_pur_eco2.toml`` with ``--record`` on the ECO layout and from
the release run of ``bb402e8`` (``runs/signoff.rst``, Release 2.1).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - power in the workload's streaming window at TT (goal at most 29.90 mW)
     - 29.85 mW
     - 29.84 mW
   * - setup slack at SS (goal at least 20 ps), hold slack at FF
     - +28.1 ps, +8.2 ps
     - +28.1 ps, +8.2 ps
   * - cell area (goal at most 11,400 um2), placed cells, utilization
     - 11,001 um2, 72,058, 51.8%
     - the same
   * - cells added, removed, resized, moved; nets rerouted (sign-off ``frozen``)
     - 0, 0, 0, 0; 30
     - not applicable
   * - layers changed (masks)
     - M2 to M7, V1 to V6
     - not applicable
   * - spare cells used and left
     - 12 used (core03, core05, slave1), 420 left
     - 432 left
   * - scan flops and chains
     - 11,700 on 16 chains, unchanged; the flag's flop is off the chains
     - 11,700 on 16 chains
   * - ``clk`` insertion and skew at SS, port register skew
     - 286.4 ps and 17.9 ps, 7.8 ps
     - the same
   * - mutants, coverage (patched RTL and bench)
     - 28 of 30 and 19 of 20; 99.6% of lines and 98.6% of branches
     - 28 of 30 and 19 of 20; 99.8% and 98.9%
   * - IR drop
     - 0.63%
     - 0.63%

Known limitations
-----------------

- The flag's flop is off the scan chains: its next-state gates are untested by single-capture patterns, and
  pattern generation must model it as a non-scan register (``doc/integration.rst``, Scan).
- The sign-off's ``equiv`` on the ECO needs long proofs of conv1's products (671 s alone, ``patience = 3``).
- The flow does not write the slack change of every endpoint against release 2.0 (Design review, W4).
- Antennas of the new wires are not checked, since the kit's LEF has no antenna rules.
- The abstract holds release 2.0's pins and shapes but lists the supply pins first, so it is not byte-equal to
  release 2.0's (``make pins-compare`` and the sign-off's ``frozen`` pass).
- Carried from release 2.0: routing margin at other seeds, no window on the SRAM clock offsets, release 1.2's 26.0
  mW goal missed (29.85 mW), typical-only SRAM views, sampled DRC and LVS without device extraction.

Release 2.0
===========

Release 2.0 of ``gigha_pur`` is commit ``0b484c6``, the second revision of the channel, laid out again from RTL for the chip's next
tape-out. It drops into release 1.3's slot: the outline, pins and pin order, clocks, port budgets, latency, register
map and function are release 1.3's, and the abstract is byte-equal to release 1.3's. The RTL is release 1.3's with
ECO 1 folded into the sources. Spare cells are designed in, and the hold buffers are cut at their causes, with the
clock skew that ECO 1 added and the routing wall beside the template store put right in the same layout (Gigha-PUR
channel specification, Release 2.0). Its sign-off configuration is ``signoff/gigha_pur.toml``, with the locked
limits, the streaming power window, a [frozen] table against release 1.3's pins and three goals. The release run is
recorded in ``runs/signoff.rst`` (Release 2.0).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - where
     - cost
   * - ECO 1 folded into the sources: ``EVENT_COUNT`` in ``rtl/``, the case generator in ``model/``, the cases in
       ``tests/cases/`` and the bench in ``tb/``, equal to release 1.3's patched copies
     - ``rtl/pur_regs.v``, ``rtl/pur_ahb_slave.v``, ``rtl/gigha_pur.v``, ``model/gen_cases.py``, ``tb/``
     - none beyond release 1.3's
   * - the event counter proved for every bit and across the wrap, and the bench's failure cases kept
     - ``tests/formal/event_count*``, ``make counter-proof``, ``make counter-proof-fails``, ``make event-count-fails``
     - none
   * - SRAM clock gates hung two or three tree levels up through a tap buffer, so the SRAMs are clocked 52 to 107 ps
       ahead of the registers at SS
     - ``flow/cts.tcl`` (``SRAM_CLOCK_LEVELS``, ``SRAM_CLOCK_TAP``)
     - five always-on tap buffers, about 0.06 mW
   * - chains stitched again by clock leaf on the built tree, and one delay cell on a hop that still misses hold
     - ``flow/scan_order.tcl``, ``flow/scan_common.tcl``
     - 371 delay cells
   * - the tree balanced to a 20 ps bound with BUFx4 to BUFx12 sized by load, repair on the tree aiming at +5 ps
     - ``CLOCK_MAX_SKEW``, ``CLOCK_BUFFERS``, ``SETUP_MARGIN``
     - about 820 leaves instead of 530
   * - a 6 um halo on the west face of the even history bank and the template store
     - ``flow/macros.tcl`` (``WALL_HALO``)
     - none measured
   * - 432 spare cells in 36 clusters, tied, fixed, outside the chains and the clock tree, with their check and list
     - ``flow/spares.tcl``, ``scripts/check_spares.py``, ``views/gigha_pur_spares.txt``
     - 58.6 um2, about 0.5 uW of leakage
   * - hold buffers counted by endpoint; ``make targets`` bounds them at 4,000 and the ``clk`` skew at 30 ps
     - ``scripts/hold_buffers.py``, ``scripts/targets.py``
     - none
   * - the sign-off's [frozen] table against an extract of release 1.3's routed DEF
     - ``signoff/release_1_3_pins.def``, ``scripts/pins_extract.py``, ``make pins-compare``
     - none
   * - the ECO stages start from release 2.0's routed database; ECO 1's patches, configuration and synthesis bound
       stay in release 1.3's commit
     - ``Makefile`` (``FROZEN_DEF_MD5``), ``flow/eco_*.tcl``, ``scripts/eco_patch.py``
     - none

Figures
-------

The figures come from the sign-off with ``--record`` of the release layout (routed DEF md5 ``f4a09762``), which
ended in SIGNOFF PASS with 30 checks passed, and the project's checks of the same build. ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of ``0b484c6`` rebuilt the same layout, ended in SIGNOFF PASS with
``record`` holding 18 of 18 figures and every project check passing, and ``make handoff`` exited 0 (``runs/signoff.rst``,
Release 2.0).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.3
   * - power in the workload's streaming window at TT (goal at most 30.27 mW)
     - 29.84 mW
     - 30.27 mW
   * - setup slack at SS (goal at least 20 ps), hold slack at FF
     - +28.1 ps, +8.2 ps
     - +27.8 ps, +8.1 ps
   * - cell area (goal at most 11,400 um2), placed cells, utilization
     - 11,001 um2, 72,058, 51.8%
     - 11,549.6 um2, 78,306, 53.5%
   * - hold buffers and delay cells (``make targets``, at most 4,000)
     - 1,211 (840 buffers, 371 delay cells)
     - 8,524
   * - ``clk`` insertion and skew at SS, port register skew
     - 286.4 ps and 17.9 ps, 7.8 ps
     - 240.8 ps and 39.9 ps, 15.8 ps
   * - SRAM clocks ahead of the register mean at SS / FF
     - 51.9 to 106.7 ps / 30.7 to 66.5 ps
     - clocked with the registers, within about 12 ps
   * - ``scan_en`` hold into the SRAMs under the hand-off shift SDC, SS / FF
     - +179.2 ps / +83.7 ps
     - -18.5 ps / -40.1 ps
   * - IR drop, SLVT share
     - 0.63%, 10.1%
     - 0.63%, 9.8%
   * - scan flops and chains
     - 11,700 on 16 chains (773 or 774 per ``clk`` chain, 101 on ``hclk``)
     - 11,702 (chain 8 of 802)
   * - spare cells
     - 432 in 36 clusters and 84 tie cells, 0.5 uW at TT
     - none
   * - pins, pin order, outline against release 1.3 (sign-off ``frozen``)
     - unchanged
     - not applicable
   * - mutants, coverage
     - 28 of 30 and 19 of 20; 99.8% of lines and 98.9% of branches
     - the same
   * - global routing at density 0.64 and seeds 2 to 5
     - no overflow at 0.64 and seed 5; 9, 1 and 1 tracks at seeds 2, 3 and 4
     - 1 to 2 tracks at 0.64 and some seeds

Known limitations
-----------------

- Global routing overflows by 9, 1 and 1 tracks at placement seeds 2, 3 and 4 (``runs/congestion.rst``).
- The SRAM clock offsets follow the tree's shape, with no window enforced (Design review, V3).
- The timing models carry no ``scan_en`` arc (``doc/integration.rst``, Scan), fixed in release 2.1.
- Release 1.2's 26.0 mW streaming goal stays missed (29.84 mW).
- SRAM figures rest on typical-only views, DRC runs on sampled windows, and LVS traces metal and vias without device
  extraction.

Release 1.3
===========

Release 1.3 of ``gigha_pur`` is commit ``a761f26``. It adds the read-only register ``EVENT_COUNT`` at 0xC24, the number of event words sent
on both lanes since the core reset ended, which the chip's readout software needs to measure rates and to check that
no word is lost between the block and the aggregator. It was asked for after release 1.2's layout was frozen, so it
is made as a functional ECO on that layout: make rebuilds release 1.2's routed database from the frozen sources,
checks its DEF against md5 ``a74ae560`` and patches it in six scripted stages (Gigha-PUR channel specification, ECO
1). The RTL, case generator and testbench changes are patches in ``eco/`` that make applies to a copy in
``build/eco/src``. The clock, the outline, the pins, the latency and every other target are release 1.2's, and
release 1.2's streaming power miss stays listed for the frozen design. The ECO has its own sign-off configuration,
``signoff/gigha_pur_eco1.toml``, with the same limits, a [frozen] table and its own goals. ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of ``a761f26`` ended in SIGNOFF PASS for the ECO and, as for release
1.2, in SIGNOFF FAIL on the listed power goal alone for the frozen design, and ``make handoff`` exited 0. The runs
are recorded in ``runs/eco.rst`` and ``runs/signoff.rst`` (Release 1.3).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - where
     - cost
   * - ``EVENT_COUNT`` at 0xC24: a 32-bit count of the words that leave on ``ev_valid[0]`` and ``ev_valid[1]``,
       behind a clock gate that opens on a strobe or in reset; 0xC24 ends OKAY, and 0xC28 to 0xFFF stays unmapped
     - ``eco/01_event_count_rtl.patch`` (``pur_regs``, ``pur_ahb_slave``, ``gigha_pur``)
     - 255 cells, 0.02 mW in the streaming window
   * - count reads in the workload, pileup, core reset, fabric reset and bus error cases, each checked exactly from
       the ports, with reads that meet two strobes in the cycle before and in the cycle of the take
     - ``eco/02_event_count_cases.patch``, ``eco/03_event_count_bench.patch``; ``make eco-bench``,
       ``make eco-bench-fails`` (both in ``make ci``)
     - none
   * - the functional patch and the ECO stages: patch, placement into free sites with every start cell locked,
       clock and scan connections, incremental global and detailed route, repair held to new and touched nets, fill
     - ``scripts/eco_patch.py``, ``flow/eco_*.tcl``, ``make eco``
     - none
   * - the ECO's synthesis bounds the counter's strobe paths at 450 ps
     - ``constraints/gigha_pur_eco1_synth.sdc``
     - a 13-level incrementer in place of 25 levels
   * - the hand-off views come from the ECO's database; ``make shift-figures`` measures the hand-off netlist in shift
     - ``views/``, ``flow/shift_figures.tcl``
     - none

The interface (Gigha-PUR interface, Registers and Counting and reading) states which words a read counts when a read
and strobes meet in one cycle. The plan's review is in ``doc/design_review.rst`` (E1 to E12).

Figures
-------

The figures come from the ECO's sign-off with ``--record`` on commit ``3dc02e8`` (ECO DEF md5 ``d6179b92``), which
ended in SIGNOFF PASS, and the project's checks of the same build.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     - 255 (goal at most 1,400), 0, 0, 0
     - not applicable
   * - setup slack at SS (goal at least 20 ps for the ECO), hold slack at FF
     - +27.8 ps, +8.1 ps
     - +27.8 ps, +8.3 ps
   * - power in the workload's streaming window at TT (goal at most 30.40 mW for the ECO)
     - 30.27 mW
     - 30.26 mW (goal 26.0, missed)
   * - IR drop, port register skew, ``clk`` insertion and skew
     - 0.63%, 15.8 ps, 240.8 ps and 39.9 ps
     - 0.63%, 15.4 ps, 240.0 ps and 25.1 ps
   * - placed cells, utilization, scan flops
     - 78,306, 53.5%, 11,702 (chain 8 of 802)
     - 78,051, 53.4%, 11,670
   * - mutants, coverage (on the patched RTL and bench)
     - 28 of 30 and 19 of 20; 99.8% of lines and 98.9% of branches
     - the same
   * - equivalence of the routed ECO netlist with the patched RTL
     - EQUIVALENT (``make eco-equivalence``) and the sign-off's ``equiv`` and ``rtl``
     - not applicable

The scan shift simulation through all 16 chains and the four-state run passed on the ECO's netlist.

Known limitations
-----------------

- No bench run sends more than 185 words, so counter bits 8 to 31 and the wrap at 2^32 are not exercised. A mutant
  there would survive a sign-off draw; none was drawn (Design review, E12).
- The clock skew over ``clk``'s registers grows from 25.1 to 39.9 ps by the new gate's delay at the counter's flops,
  which are not port registers.
- The hand-off shift SDC times ``scan_en`` into weight bank 0's write enable, which misses the SRAM's hold by 18.5 ps
  at SS and 40.1 ps at FF, as on release 1.2's netlist. The chip must change ``scan_en`` well after a clock edge
  (Gigha-PUR integration, Scan).
- Release 1.2's limitations stand: the streaming power miss of the frozen design, the routing margin beside the
  template store, the typical-only SRAM views, the sampled DRC and the LVS without device extraction.

Release 1.2
===========

Release 1.2 of ``gigha_pur`` is commit ``b3b3fde``. It measures the block's power while the channel streams, which a
chip team budgets for 16 instances, and recovers part of it at the same clock, outline, pins and function. From
this release the signed-off power figure is the workload run's streaming window, from the edge that captures the
first sample (21,384.2 ns) to the end of the run. Release 1.1 drew 33.8 mW there; release 1.2 draws 30.3 mW, which
misses the 26.0 mW target, so that goal stands open in ``signoff/pending`` with what limits it. The whole-run
figure falls from 22.3 to 20.4 mW. ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of that commit with an
empty ``build/`` and ``make handoff`` are recorded in ``runs/signoff.rst`` (Release 1.2).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - saving in the streaming window at TT
   * - the 32 MAC lanes in eight groups of four with a product gate (open on a non-zero activation) and an
       accumulator gate (open on a seed or a live product) (``rtl/pur_conv_engine.v``)
     - 42% of the lane groups' activations are zero while streaming, and a zero product adds nothing
     - 1.1 mW
   * - gates on idle load-enable registers: event words, the picker's decision, the engine's results, the
       crossing's payload and read data, the register file's response data
     - about 700 flops that load a few times a period were clocked in every cycle
     - 0.5 mW
   * - ``fit_live``: cells without an accepted candidate skip the fitter's history and template reads after step 0
       and stop its window, multiplier, tree and amplitude registers (``rtl/pur_fitter.v``)
     - 104 of the workload's 166 streaming cells have no accepted candidate
     - 1.3 mW
   * - larger clock tree leaf clusters (48 sinks in 80 um at a 50 ps slew)
     - every leaf buffer below an open gate switches in each cycle
     - 0.5 mW
   * - pin halos on the SRAMs' pin edges and the core M7 straps moved by half a pitch
     - an M7 strap pair stood 1 to 3 um in front of every SRAM pin edge, and the halos had landed on the far sides
     - none, routing only
   * - ``signoff/gigha_pur.toml`` judges the streaming window, ``signoff/windows/`` the pileup, configuration and
       whole-run windows
     - the whole-run average hides the power while streaming
     - none
   * - new tests: ``make swap-shift-sim`` (a swap whose conv1 shifts differ), ``make duty-windows``
     - review finding P3 and the window duties
     - none

Every latency stays 352 cycles, and the locked bench, its cases and the model are unchanged. The levers, each
judged on a sign-off run of its own, and the windows are recorded in ``runs/power.rst``. The plan is in
``doc/plan.rst`` (Power at the operating point) and its review in ``doc/design_review.rst`` (Q1 to Q5).

Figures
-------

All figures come from the whole sign-off of the release layout (routed DEF md5 ``a74ae560``) and the window runs
of ``runs/power.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2
     - release 1.1
   * - power in the workload's streaming window at TT
     - 26.0 mW or less, 11.8 mW of specified SRAM power counted
     - 30.26 mW, missed (open)
     - 33.78 mW
   * - power in the pileup run's streaming window
     - reported
     - 30.87 mW
     - 33.76 mW
   * - power over the whole workload run, in configuration
     - 22.3 mW or less for the whole run
     - 20.43 mW, 15.48 mW
     - 22.27 mW, 16.45 mW
   * - setup slack at SS, func
     - 1.0 GHz, 30 ps uncertainty, 5% OCV
     - +27.8 ps (+300 ps at TT, +352 ps at FF)
     - +37.9 ps
   * - hold slack at FF, func
     - met, 8 ps uncertainty
     - +8.3 ps (+13.6 ps at TT, +21.6 ps at SS)
     - +7.6 ps
   * - setup slack at SS, shift
     - met
     - +7.17 ns
     - +7.19 ns
   * - latency, throughput
     - 352 cycles on every event, 500 MSa/s
     - 352 on every event word of the 12 bench runs, 500 MSa/s
     - the same
   * - port registers from the mean clock arrival
     - at most 5% of the period, 30 ps or more
     - 15.4 ps
     - 15.9 ps
   * - ``clk`` insertion and skew at SS, clock slew at TT
     - reported, 60 ps slew
     - 240.0 ps, 25.1 ps, 34.0 ps
     - 250.9 ps, 30.2 ps
   * - static IR drop, streaming and pileup
     - 2% per rail
     - 0.63% (4.4 mV) in both
     - 0.72% (5.0 mV)
   * - SLVT share
     - at most 28% of cells
     - 9.8%
     - 10.1%
   * - utilization, die
     - 54%, 2:1, die area 32,400 to 32,480 um2
     - 53.4%, 252.72 x 128.52 um (32,479.6 um2), release 1.0's pins
     - 53.0%, the same
   * - cells
     - about 50,000 planned, corrected to 67,000
     - 65,866 after synthesis, 78,051 placed, 74 clock gates
     - 66,085, 76,173, 82
   * - global route overflow, router and DRC violations
     - none
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught, coverage
     - 85% of 30, 70% of 20; 90% of lines and branches
     - 28 of 30, 19 of 20; 99.8% of lines, 98.9% of branches
     - 28 of 30, 19 of 20; 99.8%, 99.1%

Known limitations
-----------------

- The streaming power misses its 26.0 mW target by 4.3 mW. Of the 30.26 mW, 11.8 mW is the specified SRAM power and
  3.1 mW weight bank 1's view, read in 99.98% of streaming cycles, and most of the rest is the lanes'
  multiply-accumulate work, the weight word and their clock. Further recovery needs a change to the engine's
  schedule (``runs/power.rst``, Limits).
- Global routing still has little margin beside the template store, where it and the even history bank leave only
  M6 for horizontal wires. At a density of 0.64, and at some placement seeds at 0.62, 1 or 2 tracks overflow; a
  template store moved to the east bank did worse (``runs/power.rst``, Routing).
- Setup at SS fell to +27.8 ps, since the fitter's multiply registers now sit behind its gate, whose extra stage the
  5% derate widens.
- The review's findings Q1 to Q5 and what was done about each are in ``doc/design_review.rst``.
- The power, SRAM timing and IR drop rest on typical-only SRAM views, and DRC, LVS, the register check and the
  cloned netlist's proof have the same limits as in release 1.1.

Release 1.1
===========

Release 1.1 of ``gigha_pur`` is commit ``0d957e3``. It recovers power on release 1.0's block at the same clock,
outline, pins and function: 22.3 mW in the workload run at TT against 37.7 mW, with the 11.8 mW of specified SRAM
power still counted and the same bench, cases and power window. ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone of that commit with an empty ``build/`` rebuilt every stage and ended in SIGNOFF PASS, and ``make
handoff`` wrote the views (``runs/signoff.rst``, Release 1.1).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - saving in the workload at TT
   * - a clock gate on each SRAM's clock, enabled by its chip enable (``rtl/pur_sram_*.v``)
     - the SRAM views charge every clock edge, and the chip enables are set in 0.01 to 33% of cycles
     - 12.2 mW of the SRAM views' 14.2 mW
   * - clock gates on the MAC lanes and activation broadcast (``started``), the weight word (a returned bank read),
       conv1's filters and parameter capture, the history and template read words and the baseline window
     - these registers held their value in most cycles of the workload, two thirds of which configure the block
     - 2.5 mW of sequential power, 0.5 mW of clock tree power, 0.3 mW of other logic
   * - the SRAM gates hang on the register tree where the SRAMs' leaf buffers were, with a leaf buffer's drive
     - left as ``ICGx1`` they clocked the SRAMs about 110 ps late and needed 2,300 more hold buffers
     - 0.3 mW against the gates left as ``ICGx1`` (runs 1 and 2 of ``runs/power.rst``)
   * - every pin where release 1.0 has it (``constraints/gigha_pur_pins.tcl``)
     - left to the pin placer, the gated netlist moved most of the AHB-Lite and event pins, and the chip's top would
       have to be routed again
     - none, the abstract's pins equal release 1.0's
   * - a 4 um halo on the pin edges of the weight banks and the template store
     - the gated netlist overflowed global routing by 1 to 11 tracks in front of those edges
     - none, routing only
   * - hand-off shift SDCs hold ``scan_en`` at the scan flops' SE pins, not at the port
     - with ``scan_en`` held at the port the open timer disables the clock gates' rising arc and leaves 7,285
       register clock pins unclocked
     - none, constraints only
   * - ``make targets`` measures the clock insertion and skew as the sign-off defines them
     - its figures came from the flow's report, with other definitions, and disagreed with the notes
     - none

The whole record is in ``runs/power.rst``: each step, the SRAM read paths before and after, and the three layout
levers (smaller clock buffers, a smaller hold margin, SLVT cells swapped to LVT), which saved 0.01 to 0.15 mW or
broke setup, so none was taken. The review of the power plan is in ``doc/design_review.rst`` (P1 to P4), and the
new test is ``make gating-sim``.

Figures
-------

All figures come from the release run on commit ``0d957e3``, whose layout equals the one first built at commit
``5cf84b4`` bit for bit (routed DEF md5 ``67950c6d``) and whose figures equal that layout's ``--record`` run.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.1
     - release 1.0
   * - power in the workload at TT
     - 26.0 mW or less, 11.8 mW of specified SRAM power counted
     - 22.3 mW, 13.8 mW of it in the SRAMs
     - 37.7 mW, 26.0 mW of it in the SRAMs
   * - setup slack at SS, func
     - 1.0 GHz, 30 ps uncertainty, 5% OCV
     - +37.9 ps (+310 ps at TT, +363 ps at FF)
     - +37.3 ps
   * - hold slack at FF, func
     - met, 8 ps uncertainty
     - +7.6 ps (+9.5 ps at TT, +7.6 ps at SS)
     - +8.5 ps
   * - setup slack at SS, shift
     - met
     - +7.19 ns
     - +7.20 ns
   * - latency, throughput
     - 352 cycles on every event, 500 MSa/s
     - 352 on every event word of the 12 bench runs, 500 MSa/s
     - the same
   * - port registers from the mean clock arrival
     - at most 5% of the period, 30 ps or more
     - 15.9 ps
     - 6.6 ps
   * - ``clk`` insertion (mean register arrival) and skew (latest minus earliest) at SS
     - reported
     - 250.9 ps, 30.2 ps
     - 228.3 ps, 20.8 ps
   * - static IR drop
     - 2% per rail
     - 0.69% (4.9 mV)
     - 0.73% (5.1 mV)
   * - SLVT share
     - at most 28% of cells
     - 10.1%
     - 8.9%
   * - utilization, die
     - 54%, 2:1, die area 32,400 to 32,480 um2
     - 53.0%, 252.72 x 128.52 um (32,479.6 um2), release 1.0's pins
     - 53.6%, the same die
   * - cells
     - about 50,000 planned, corrected to 67,000
     - 66,085 after synthesis, 76,173 placed, 82 clock gates
     - 66,735, 77,981, 35 clock gates
   * - global route overflow, router and DRC violations
     - none
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught, coverage
     - 85% of 30, 70% of 20; 90% of lines and branches
     - 28 of 30, 19 of 20; 99.8% of lines, 99.1% of branches
     - 29 of 30, 19 of 20; the same coverage

Known limitations
-----------------

- Power, SRAM timing and IR drop rest on typical-only SRAM views, as in release 1.0. The saving of the SRAM gates is
  what those views charge for a clock edge.
- Most of the register gates save power only while the block is configured and before the first sample: the MAC
  lanes, the activation broadcast and the weight word run in every cycle of steady streaming. Two thirds of the
  workload's window is configuration.
- Global routing of this netlist has little margin at the north weight bank's read window and in front of the
  template store's pin edge. Nearby settings left 1 to 11 tracks of overflow (``runs/power.rst``, Routing), so a
  later change that moves cells may need another look there. The flow stops at global routing if it overflows.
- Three mutants of the sign-off's draw survive: ``c1_valid`` and ``load_taps`` as in release 1.0, and the reset
  value of ``fetch_read``, which opens the weight word's clock gate in reset without changing any port
  (``doc/verification.rst``).
- The swap cases of the locked bench carry the same conv1 shifts in both networks, so no run sees a shift taken from
  the wrong bank (review finding P3).
- DRC ran on a sample of the die's windows, LVS traced metal and vias without device extraction, 1,169 of 11,673
  registers of the sign-off's RTL check rest on random runs, and the cloned netlist's proof rests on the folding
  script's structural check, all as in release 1.0. On the gated netlist the equivalence checker ends a clone copy
  whose load is moved to another register without an answer instead of a counterexample, which still fails the
  check.
- The timing models read the ``scan_out`` bounds tighter and the ``scan_in`` and ``rst_n`` bounds looser than the
  block's latency-free bounds (``doc/integration.rst``).

Release 1.0
===========

Release 1.0 of ``gigha_pur`` is commit ``349073e``: one channel of the pile-up recovery pulse processor, hardened
flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with a fixed latency of 352 core cycles. ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit with an empty ``build/`` rebuilt every stage and ended in
SIGNOFF PASS, and ``make handoff`` wrote the views below (``runs/signoff.rst``, Release 1.0, commit ``349073e``).

Contents
--------

The hand-off views, written by ``make handoff`` into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - size
     - contents
   * - ``gigha_pur.gds``
     - 134,919,964 bytes
     - routed layout with the kit's standard-cell layouts merged in; the SRAMs stay as their LEF abstracts
   * - ``gigha_pur.lef``
     - 43,159 bytes
     - abstract: outline, 266 signal pins, VDD and VSS on M9, obstructions on M1 to M9
   * - ``gigha_pur_ss.lib``
     - 712,636 bytes
     - timing model at SS (0.63 V, 100 C)
   * - ``gigha_pur_ff.lib``
     - 708,761 bytes
     - timing model at FF (0.77 V, 0 C)
   * - ``gigha_pur.v``
     - 10,036,124 bytes
     - routed netlist with the clock tree and the 16 scan chains, without fill and tap cells
   * - ``gigha_pur.spef``
     - 94,668,412 bytes
     - parasitics extracted from the routed layout
   * - ``gigha_pur_func_ss.sdc``, ``gigha_pur_func_ff.sdc``
     - 4,623 bytes each
     - functional-mode constraints with plain port delays at SS and at FF
   * - ``gigha_pur_shift_ss.sdc``, ``gigha_pur_shift_ff.sdc``
     - 4,563 bytes each
     - scan shift constraints, likewise

The abstract and both timing models are also committed in ``views/`` and held to a fresh build by the sign-off's
``rebuilt`` check. The repository itself carries what the views come from and what they are checked against:

- the specification with its floorplan and clocking (``doc/plan.rst``), the interface (``doc/interface.rst``), the
  integration notes (``doc/integration.rst``), the review table and the verification note
- the reference model (``model/``) and the bench cases it generates (``tests/cases/``)
- the RTL (``rtl/``), the testbench (``tb/``), the constraints by mode (``constraints/``)
- the flow from synthesis to GDS (``flow/``, ``tools/``, the Makefile) and the sign-off configuration
  (``signoff/``)
- the run records (``runs/``)

Figures
-------

All figures come from the release run on commit ``349073e`` (``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone), whose layout equals the one of the ``--record`` run of commit ``82bb520`` bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.0
   * - setup slack at SS, func
     - 1.0 GHz, 30 ps uncertainty, 5% OCV
     - +37.3 ps (+310 ps at TT, +369 ps at FF)
   * - hold slack at FF, func
     - met, 8 ps uncertainty
     - +8.5 ps (+14.7 ps at TT, +25.2 ps at SS)
   * - setup slack at SS, shift
     - met
     - +7.20 ns
   * - latency, throughput
     - 352 cycles on every event, 500 MSa/s
     - 352 on every event word of the 12 bench runs, 500 MSa/s
   * - port registers from the mean clock arrival
     - at most 5% of the period, 30 ps or more
     - 6.6 ps
   * - clk insertion (mean register arrival) and skew (latest minus earliest register arrival) at SS
     - reported
     - 228.3 ps, 20.8 ps
   * - static IR drop
     - 2% per rail
     - 0.73% (5.1 mV)
   * - power in the workload at TT
     - recorded
     - 37.7 mW, 26.0 mW of it in the SRAMs
   * - SLVT share
     - at most 28% of cells
     - 8.9%
   * - utilization, die
     - 54%, 2:1, die area 32,400 to 32,480 um2
     - 53.6%, 252.72 x 128.52 um (32,479.6 um2)
   * - cells
     - about 50,000 planned, corrected to 67,000
     - 66,735 after synthesis, 77,981 placed
   * - global route overflow, router and DRC violations
     - none
     - 0, 0, 0
   * - mutants caught, coverage
     - 85% of 30, 70% of 20; 90% of lines and branches
     - 29 of 30, 19 of 20; 99.8% of lines, 99.1% of branches

Known limitations
-----------------

- Timing through the SRAMs, their power and the IR drop rest on typical-only macro views. The constraints derate
  the macros by 10% instead of 5%, and the IR analysis takes the macro power that the specification states.
- DRC ran on 68 of the die's 338 windows of 10 um, as the sign-off does for a die of this size, and the SRAMs are
  black boxes taken as their LEF pins in DRC and LVS. The kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins without extracting devices.
- IR drop is static, fed at the block's M9 pin shapes. The block leaves 1.27% of the 2% rail budget to the chip.
- 1,170 of the 35,893 compare points of the sign-off's RTL check rest on random runs rather than a proof.
- The equivalence checker proves the cloned netlist only after a script has checked and folded the register copies
  onto their originals, so that step rests on the script's structural check (``runs/clone.rst``).
- Two mutants of the sign-off's draw survive: ``c1_valid`` in a conv1 row write, argued equivalent from the RTL,
  and ``load_taps`` of the fitter's rounding term, found equivalent at the fitter and validator outputs by a proof
  whose scripts are not in the repository (``doc/verification.rst``).
- The timing models read the ``scan_out`` bounds tighter and the ``scan_in`` and ``rst_n`` bounds looser than the
  block's latency-free bounds, and in shift mode the open timer leaves 8,602 endpoints behind clock gates unclocked
  (``doc/integration.rst``).
- The four-state run starts from X only, without delays, and simulates no scan capture.
