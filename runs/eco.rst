ECO 2: count wrap flag on the release 2.0 layout
================================================

Release 2.1 adds ``STATUS.COUNT_WRAP`` to release 2.0's routed database (commit ``0b484c6``, routed DEF md5
``f4a09762``) in metal only, from its spare cells (Gigha-PUR channel specification, ECO 2). ``make eco`` rebuilds
that database, checks its DEF against the md5, synthesises the patched copy, derives the patch, maps it onto the
spares and runs the three layout stages. The figures below come from the build of commit ``bb402e8`` (ECO DEF md5
``acd08d0e``), which the release run rebuilt bit for bit from a fresh clone, and from the whole sign-off of
``signoff/gigha_pur_eco2.toml`` with ``--record`` on the same layout.

.. image:: eco2.png

The picture frames the three clusters that serve the change: slave1 at the top left (the join beside
``rsp_rdata[5]``), core03 at the bottom middle and core05 at the bottom right. The used spares are highlighted, the
12 new nets are drawn in cyan and the 18 routed nets that gained or lost a pin in yellow.

The change
----------

The patch script compared 12,674 endpoints and found one changed (``rsp_rdata[5]``'s D pin) and one added
(``count_wrap``), with nine gates on eight reused nets:

::

    u_regs.rsp_rdata[5]$_DFFE_PP_/D = D | (!_030151_)

The spare map wrote those gates as one block with 14 inputs and 2 outputs, kept ``rsp_rdata[5]``'s old data net
out of it for a join beside the register, and mapped the rest onto the nearest clusters' masters:

::

    eco map: 1 nearest clusters (core03): 10 gates ..., short of {'NOR2x1': 1, 'OR2x2': 1}
    eco map: 2 nearest clusters (core03 core05): 10 gates ..., fits
    eco spares: 12 spares used in 3 clusters, 12 new nets, 1 pins moved
    connect: 30 nets touched, 5 of them lost a pin, 0 tie outputs left open; no cell added, removed, resized or moved
    held: 79554 nets with 1548796 shapes made special
    eco route: 30 nets routed, every other wire held
    wires: 30 nets differ from the start, wires or vias changed on M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

The 30 touched nets were routed in 14 s in a session that held the other 79,554 signal nets as special wires. The
change adds about 430 um of wire. The sign-off's [frozen] check found 0 cells added, removed, resized or moved and
30 nets rerouted, with ``base_layers``, pins, pin order, outline and the clock tree kept (one new sink excepted), and
M8, M9 and V8 unchanged. The masks that the change costs are M2 to M7 and V1 to V6.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1 (ECO 2)
   * - setup slack at SS, hold slack at FF
     - +28.1 ps, +8.2 ps
     - +28.1 ps, +8.2 ps
   * - worst path through the change at SS, at FF (flow extraction)
     - none
     - +79.7 ps (the flop's D), +54.0 ps (the join)
   * - power in the streaming window at TT (goal at most 29.90 mW)
     - 29.84 mW
     - 29.85 mW
   * - cell area, placed cells
     - 11,001 um2, 72,058
     - 11,001 um2, 72,058
   * - ``clk`` insertion and skew at SS
     - 286.4 ps, 17.9 ps
     - 286.4 ps, 17.9 ps
   * - spares used
     - none
     - 12 of 432
   * - mutants, coverage
     - 28 of 30, 19 of 20; 99.8% and 98.9%
     - 28 of 30, 19 of 20; 99.6% and 98.6%

What failed on the way
----------------------

- The first map put every gate in core03 and core05, and ``rsp_rdata[5]``'s old data net ran 60 um there and back
  through three gates. The read path from ``req_valid`` then missed setup at SS by 43 ps. The map now keeps such a
  net on a last OR2x2 beside the pin (slave1, 5.7 um away), and the path keeps 141 ps.
- The connect stage stopped on ODB-0372, because the spares and their tie nets are don't-touch. It now lifts the
  hold on what it changes and puts it back.
- ``make eco-equivalence`` searched for 13 minutes with no verdict, because the flag's register keeps the spare's
  name. With the spare named after its register in the checker's copy the proof took 92 s (Design review, W1).
- The sign-off's ``equiv`` left 53 product registers of conv1 undecided, because the patched copy's synthesis drew
  the multipliers anew. The copy is now synthesized with release 2.0's operator choices (221 of 228 followed), and
  ``equiv`` passed alone in 671 s. In the whole run with ``--record`` it still left the 53 undecided, so the
  configuration has ``patience = 3``. The release run's result is in ``runs/signoff.rst`` (Release 2.1).
- A failure case of the ECO proof that dropped only the new read term had no verdict after 6 minutes, since its
  difference needs 2^32 events. The case now drops the routed read path at the join and ended INCONCLUSIVE, which
  counts as a rejection, after 16 minutes. It runs as ``make eco-equivalence-fails``, outside ``make signoff``.

Not checked: antennas (the kit's LEF has no rules), and the slack change of every endpoint against release 2.0,
which the review measured once (Design review, W4) and the flow does not write.

ECO 1: event counter on the release 1.2 layout
==============================================

Release 1.3 adds ``EVENT_COUNT`` to release 1.2's routed database (commit ``b3b3fde``, routed DEF md5 ``a74ae560``)
by a functional ECO (Gigha-PUR channel specification, ECO 1). ``make eco`` rebuilds that database from the frozen
sources, checks its DEF against the md5, synthesises the patched copy in ``build/eco/src``, derives the patch and
runs the six ECO stages. The figures below come from the run of commit ``3dc02e8`` (ECO DEF md5 ``d6179b92``) and
its sign-off, ``signoff run signoff/gigha_pur_eco1.toml --record``, which ended in SIGNOFF PASS with 30 checks
passed.

The change
----------

The patch script compared 12,673 endpoints of the two netlists. It found 34 changed (the 32 read data registers,
``u_ahb_slave.ahb_hresp`` and ``u_ahb_slave.state[1]``) and 33 added (the counter's 32 flops and its clock gate's
enable). Each changed endpoint kept its routed input net and took one term next to it:

::

    u_regs.rsp_rdata[10]$_DFFE_PP_/D = D | (!_029251_)
    u_ahb_slave.ahb_hresp$_SDFFE_PP0P_/D = D & (_030216_ | !_029190_)

The patch added 244 cells and removed none: 32 scan flops, one clock gate and 211 gates, 47 of them inverters. Every
match was proved exactly, and the self-check compared every changed and added endpoint of the patched netlist with
the new one. 2,076 unchanged endpoints (products, sums) rest on 8,960 patterns, because their proofs exceed the size
limit, and the equivalence checker proved the whole ECO netlist against the patched RTL (``make eco-equivalence``,
EQUIVALENT in 35 s), as did the sign-off's ``equiv`` against the patched synthesis.

The new cells keep to the placer's density of 0.62 in 5.4 um bins. The counter landed at x 121 to 129 um, y 62 to 66
um, beside the register file's control, and the read data terms beside the read data registers at x 43 to 51 um. The
new clock gate (sized to ICGx8DC before placement) hangs on the ungated leaf ``clknet_leaf_37_clknet_root7200``, and
the 32 flops went into chain 8 ahead of ``u_engine.act_source[2]``, which grew from 770 to 802 flops.

.. image:: eco_counter.png

The picture shows the counter's flops and gate (blue) and the new logic (red) among the start's cells, in the window
x 115 to 136 um, y 56 to 72 um. ``eco.png`` shows the whole die.

Routing and repair
------------------

- 379 nets were touched. The 35 that lost a pin (the 32 read data inputs, the slave's two and one chain link) lost
  their wires and global routes. The rest only gained pins and kept theirs.
- Incremental global routing ended with no overflow, and detailed routing with no violation.
- On extracted wires the new paths missed hold by 4.3 ps at 25 endpoints, all on new nets. Repair, held to new
  cells and touched nets with 81,184 start cells and 86,051 start nets marked don't-touch and the start cells locked,
  added 7 hold buffers and 4 buffers for slew and load, and changed 20 nets. They were routed again with no overflow
  and no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``a74ae560``)
     - ECO (``d6179b92``)
   * - setup slack at SS, sign-off
     - +27.8 ps
     - +27.8 ps
   * - hold slack at FF, sign-off
     - +8.3 ps
     - +8.1 ps
   * - setup and hold, flow's own extraction
     - +19.9 ps, +7.8 ps
     - +19.9 ps, +7.7 ps
   * - streaming power at TT
     - 30.26 mW
     - 30.27 mW (goal 30.40)
   * - clock insertion and skew over ``clk``'s registers
     - 240.0 ps, 25.1 ps
     - 240.8 ps, 39.9 ps
   * - port register skew
     - 15.4 ps
     - 15.8 ps
   * - placed cells, utilization
     - 78,051, 53.4%
     - 78,306, 53.5%
   * - scan flops, chain 8
     - 11,670, 770
     - 11,702, 802

The sign-off's ``frozen`` check held the start's placement, pins, pin order, outline and clock tree, with the 33
listed exceptions (the new flops and gate on the tree): 255 cells added (goal: at most 1,400), none removed, resized
or moved, and 492 nets rerouted, which counts every net whose wires the router touched. The clock skew grows by the
new gate's delay at the counter's flops, which are no port registers. ``make scan-sim`` shifted all 16 chains of the
ECO netlist without a wrong bit, and ``make four-state`` passed on it.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - try
     - what happened
     - fix
   * - cone copy
     - Copying whole cones added 389 cells and swept 290. The read data cone reached the 256 weight read registers,
       so 915 nets were touched and global routing overflowed by 7 to 10 tracks along the weight bank's pin edge.
     - the patch keeps each changed endpoint's routed net and adds one term
   * - gated clock name
     - The counter's gated clock took the synthesised name ``_012394_``, which the start already had, and the route
       stage stopped on two drivers.
     - the patch's clock nets get ``eco1_clock`` names, and a second driver fails the connect stage
   * - one spot
     - Medians put the counter in one spot, and its bins overflowed global routing by 4 tracks at a density of 0.70.
     - the placer's density, 0.62
   * - stale routes
     - With every touched net's wires and guides removed, the start's routes in memory already overflowed by 7
       tracks and the reroute by 5, on an M5 column at x 130 um.
     - only nets that lost a pin are rerouted from scratch
   * - gate sized in place
     - The gate was sized to ICGx8DC after legalisation, overlapped its neighbours and left 4 metal spacing
       violations that detailed routing could not clear.
     - sized before placement
   * - slow incrementer
     - The incrementer synthesised for the whole period was a 25-level chain. Routed, the strobe path missed setup
       by 236 ps, and repair could not mend it.
     - the ECO's synthesis bounds the strobe paths at 450 ps (13 levels)
   * - moved start cells
     - Repair in the route stage moved 8 start cells by up to 0.38 um.
     - start cells stay locked through repair

A make target run during this work, ``make eco-equivalence``, passed the patched RTL to a sub-make as ``RTL_FILES``,
which changed the frozen synthesis stamp and began to rebuild the frozen design from the patched RTL. It was stopped
before the route stage, the reference now comes from ``EQ_RTL_FILES``, and the frozen design then rebuilt to the same
DEF md5 ``a74ae560``.

Not checked here: hold at the new hops with the typical-only SRAM views is an estimate as everywhere, and counter
bits 8 to 31 and the wrap are not exercised by any bench run (Design review, E12).
