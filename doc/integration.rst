Gigha-PUR integration
=====================

``gigha_pur`` is one channel of the readout, hardened flat in ASAP7 (SS, 0.63 V, 100 C), and the chip carries 16
instances of it, one per ADC. Each instance takes its sample stream on the west edge and sends its events from the
east edge. It is an AHB-Lite slave with a 4 KB window on the north edge, and takes its core clock, core reset and
scan on the south edge. This note gives what the chip team needs to place, connect, time and test the instances.
The ports and registers themselves are specified in Gigha-PUR interface.

Release 3.0 is one layout in two speed grades, 1.1 GHz (550 MSa/s) and 1.0 GHz (500 MSa/s), laid out again from RTL
at a 908 ps core clock with ``STATUS.COUNT_WRAP`` in the sources (Speed grades). It drops into release 2.1's slot:
the outline, the pins and pin order, the abstract, the fabric clock, the absolute port budgets, the latency of 352
core cycles, the register map and the function are release 2.1's. The views in ``views/`` are release 3.0's
(routed DEF md5 ``af7afd82``). What changes for the chip: a functional SDC for each grade, ``scan_en`` timed from its
port in the shift SDCs with a tree of its own (Scan), the flag's flop on the ordinary chains, and the
SRAM clock offsets held in windows (Speed grades). Figures that name release 3.0 come from its layout and the
sign-off of both configurations (``doc/release.rst``, Release 3.0). Release 3.1 lays the same RTL out as a strip for
a chip that stacks its 16 channels in one column, with every pin on the west and east ends. Its outline, abutment,
pins and figures are in Strip derivative (release 3.1), and the rest of this note describes release 3.0's block. The
notes on releases 1.0 to 2.1 below stand for comparison.

Speed grades
------------

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - sample rate
     - latency
     - setup slack at SS
     - power, streaming window at TT
     - functional SDCs
   * - 1.1 GHz
     - 909 ps limit, signed off at 908 ps
     - 550 MSa/s
     - 352 cycles, 319.6 ns
     - +36.0 ps
     - 31.75 mW
     - ``gigha_pur_func_1100mhz_ss.sdc``, ``..._ff.sdc``
   * - 1.0 GHz
     - 1,000 ps
     - 500 MSa/s
     - 352 cycles, 352 ns
     - +128.0 ps
     - 29.97 mW
     - ``gigha_pur_func_1000mhz_ss.sdc``, ``..._ff.sdc``

Both grades keep the same absolute port budgets (380 ps into the sample port, 500 ps out of the event port, 1.1 ns on
AHB-Lite at 400 MHz) and hold +8.8 ps at FF. The timing models are written at the 1.1 GHz grade's SDC; for the
1.0 GHz grade the chip times the same models against a 1,000 ps clock. Of the power, 11.8 mW is the SRAMs' specified
power in both grades. IR drop is 0.65% (4.6 mV) at 1.1 GHz.

Each SRAM is clocked ahead of the mean ``clk`` arrival at the registers by an offset held inside a window (plan,
SRAM clock offset windows). On release 3.0 the route stage measured:

.. list-table::
   :header-rows: 1

   * - SRAM
     - offset at SS
     - window at SS
     - offset at FF
     - window at FF
   * - weight bank 0
     - 73.6 ps
     - 35 to 150 ps
     - 36.4 ps
     - 20 to 90 ps
   * - weight bank 1
     - 90.2 ps
     - 35 to 150 ps
     - 51.6 ps
     - 20 to 90 ps
   * - template store
     - 103.4 ps
     - 40 to 150 ps
     - 63.5 ps
     - 25 to 90 ps
   * - even history bank
     - 93.4 ps
     - 40 to 135 ps
     - 54.5 ps
     - 25 to 80 ps
   * - odd history bank
     - 90.2 ps
     - 40 to 135 ps
     - 52.0 ps
     - 25 to 80 ps

The mean ``clk`` insertion at the registers is 295.9 ps at SS and 178.1 ps at FF on the sign-off's extraction, with
25.5 ps of skew, and the port registers lie within 17.3 ps of the mean. The 16 chains hold 11,703 scan flops: 15
``clk`` chains of 773 or 774 flops and the ``hclk`` chain of 101. The 432 spare cells stand in 36 clusters, listed
in ``views/gigha_pur_spares.txt``, all unused.

Strip derivative (release 3.1)
------------------------------

Release 3.1 is release 3.0's RTL laid out a second time, as a strip, for a chip that stacks 16 channels in one column
along a 1,480 um ADC edge. The level is ``gigha_pur_strip``, signed off at 1.0 GHz (1,000 ps, 500 MSa/s). The top
module, ports, clocks, modes, port budgets, latency of 352 core cycles, register map and function are those of
release 3.0 at 1.0 GHz. What changes for the chip is the outline, every pin position, the abutment, the clock
insertion and the scan chains. ``make PART=strip`` builds it in ``build/strip``, and its abstract, timing models and
spare list are committed in ``views/gigha_pur_strip/``. Figures in this section come from the strip's routed layout
(DEF md5 ``72c0a2a6``, placement seed 2), from its stage reports in ``build/strip/reports/`` and its views in
``build/strip/handoff/`` as each row names, and from its sign-off (release notes, Release 3.1).

Outline and abutment
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 340.74 x 92.34 um (31,464 um2)
   * - core
     - 336.42 x 88.02 um (326 rows), 2.16 um inside each die edge
   * - 16 strips in one column
     - 340.74 x 1,477.4 um (16 x 92.34 um), of the ADC edge's 1,480 um
   * - utilization, cell area
     - 54.2%, 11,070 um2 of standard cells and 4,878 um2 of SRAMs (sign-off)

The strips abut north to south with no gap between them. A strip's north and south edges face its neighbours, so
they carry no signal pin, and every pin stands on the west or east end (Pins). The abstract obstructs the whole die
on M1 to M9 and on the threshold-voltage layers, as release 3.0's does. The chip therefore routes nothing across a
strip and needs no routing channel between two of them.

VDD and VSS are pins on M9 only, 16 vertical straps each, 1.6 um wide and 21.6 um apart, from y = 2.151 to
90.189 um. The VSS straps start at x = 6.76 um and the VDD straps at x = 9.36 um. The straps end at the core's edge,
2.151 um inside the north and south die edges, so the straps of two abutting strips end 4.30 um apart. The chip reaches
the supplies from above, dropping its grid onto every M9 strap, because the strip has no other supply connection
(``build/strip/handoff/gigha_pur.lef``).

Pins
~~~~

Every signal pin is on M4 at the die edge, 0.084 um deep and 0.024 um wide. Positions are pin centres from the
abstract. The pins are six M4 tracks apart (0.288 um), and the fabric port's seven (0.336 um).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, south to north
     - count
     - position
   * - west
     - M4
     - ``s_valid``, ``s_data[0]`` to ``s_data[11]``
     - 13
     - y = 68.892 to 72.348 um
   * - east
     - M4
     - ``ev_valid[0]``, ``ev_data[0]`` to ``[63]``, ``ev_valid[1]``, ``ev_data[64]`` to ``[127]``
     - 130
     - y = 2.988 to 40.140 um, ``ev_valid[1]`` at 21.708 um
   * - east
     - M4
     - ``scan_in`` and ``scan_out`` of chains 0 to 7, ``rst_n``, ``clk``, ``scan_en``, ``scan_in`` and ``scan_out``
       of chains 8 to 14
     - 33
     - y = 41.292 to 50.508 um, ``clk`` at 46.188 um
   * - east
     - M4
     - ``scan_in[15]``, ``scan_out[15]``, ``hresetn``, ``hclk``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``,
       ``ahb_htrans[0]``, ``ahb_htrans[1]``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_haddr[0]`` to ``[11]``,
       ``ahb_hreadyout``, ``ahb_hresp``
     - 26
     - y = 52.524 to 60.924 um
   * - east
     - M4
     - ``ahb_hwdata[0]``, ``ahb_hrdata[0]``, ``ahb_hwdata[1]`` and so on to ``ahb_hrdata[31]``, bit by bit
     - 64
     - y = 61.260 to 82.428 um

No pin stands on the north or south edge. The AHB-Lite port, on the north edge in release 3.0, moved to the east
edge with ``hclk`` and ``hresetn``, because the north and south edges abut the neighbouring strips and the chip
cannot reach a pin there. ``clk``, ``rst_n``, ``scan_en`` and the scan pairs moved from the south edge to the middle
of the east edge. The samples still enter on the west edge, near its upper end, and the events leave from the lower
half of the east edge. ``ahb_htrans[0]`` still drives nothing inside the block and may be connected or tied.

Power
~~~~~

One strip draws 30.31 mW at TT in the workload's streaming window, against the goal of at most 30.90 mW, from the
whole sign-off of the layout. The window runs from the edge that captures the first sample to the end of the run.

.. list-table::
   :header-rows: 1

   * - window
     - run, from and to
     - one strip
     - 16 strips
     - IR drop VDD / VSS
   * - streaming (signed off)
     - ``workload``, 21,384 ns to the end at 32,029.4 ns
     - 30.31 mW, of which 0.84 mW leakage
     - 485 mW
     - 0.76% / 0.79%

In that window the SRAMs draw 16.06 mW (the 11.8 mW of specified SRAM power counted), sequential cells 5.73 mW, the
clock tree with its gates 2.85 mW and combinational cells 5.66 mW. Release 3.0 draws 29.97 mW at 1.0 GHz. Activity
came from simulations without cell delays, so glitch power is left out. The SRAMs have typical views only, so the
SRAM power, the timing through the SRAMs and the IR drop are estimates, as for release 3.0 (What is estimated).

Static IR drop was taken with each net fed at its 16 M9 straps as an ideal supply. The worst drop is 5.29 mV (0.76%)
on VDD and 5.51 mV (0.79%) on VSS, both at weight bank 1's supply pins at about (202.0, 66.6) um, so the chip may lose
1.21% of the 2% rail budget up to the strip's straps. That is more than release 3.0's 0.63% at 1.0 GHz.

Clocks
~~~~~~

``clk`` enters at mid-height of the east edge, and the tree stage places the tree's root buffer just inside the port,
at (338.08, 46.19) um (``build/strip/logs/10_cts.log``). The tree of ``clk`` has 921 buffers for 11,602 sinks. The
port budgets count from the mean register arrival, so the longer insertion of the strip changes no budget, and the
hand-off SDCs carry it as before (Timing the block in the chip).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - from
   * - ``clk`` insertion (mean register arrival)
     - 348.5 ps
     - 214.4 ps
     - sign-off
   * - ``clk`` skew (latest minus earliest register arrival)
     - 29.5 ps
     - 23.5 ps
     - sign-off at SS; at FF from the arrival file that ``make PART=strip targets`` writes
   * - port registers from the ``clk`` mean, functional mode
     - 8.8 ps (15.4 ps in the shift mode)
     - 3.3 ps
     - sign-off
   * - ``hclk`` insertion
     - 145.2 ps
     - 85.6 ps
     - sign-off
   * - ``clk`` and ``hclk`` mean arrival on the flow's extraction, taken as ``L`` by the hand-off SDCs
     - 346.3 ps, 141.9 ps
     - 211.6 ps, 82.6 ps
     - ``build/strip/handoff_func_arrival.txt``
   * - ``clk`` earliest to latest clock pin with the SRAM clock pins, rising edge, route stage
     - 243.3 to 389.0 ps
     - 146.4 to 236.8 ps
     - ``build/strip/reports/11_route_clock.txt``
   * - clock slew
     - 35.7 ps at TT
     - not reported
     - sign-off

Each SRAM is clocked ahead of the mean ``clk`` arrival at the registers by an offset held inside release 3.0's
windows. The tree stage lets a gate's tap climb the tree until its SRAM leads by at least 65 ps at SS and
32 ps at FF on placement estimates. ``make PART=strip targets`` measured these offsets on the sign-off's extraction,
against a ``clk`` mean of 348.5 ps at SS and 214.4 ps at FF (``build/strip/verif/clock_arrivals.txt`` and
``clock_arrivals_ff.txt``):

.. list-table::
   :header-rows: 1

   * - SRAM
     - offset at SS
     - window at SS
     - offset at FF
     - window at FF
   * - weight bank 0
     - 83.0 ps
     - 35 to 150 ps
     - 51.3 ps
     - 20 to 90 ps
   * - weight bank 1
     - 81.8 ps
     - 35 to 150 ps
     - 50.5 ps
     - 20 to 90 ps
   * - template store
     - 87.5 ps
     - 40 to 150 ps
     - 56.7 ps
     - 25 to 90 ps
   * - even history bank
     - 58.4 ps
     - 40 to 135 ps
     - 41.1 ps
     - 25 to 80 ps
   * - odd history bank
     - 84.4 ps
     - 40 to 135 ps
     - 56.0 ps
     - 25 to 80 ps

The route stage reads each offset on its own extraction within 2.1 ps of these, the even history bank's lowest at
56.4 ps (SS) and 39.0 ps (FF) (``build/strip/reports/11_route_sram_offsets.txt``).

Scan
~~~~

The strip keeps release 3.0's 16 chains and shift mode. Chains 0 to 14 shift on ``clk`` and chain 15 on ``hclk``,
and every pair of chain pins is on the east edge. The lengths come from the tree stage's chain report
(``build/strip/reports/10_cts_chains.txt``) and the pin positions from the abstract.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_in``, ``scan_out`` y
   * - 0
     - ``clk``
     - 773
     - 41.292, 41.580 um
   * - 1
     - ``clk``
     - 773
     - 41.868, 42.156 um
   * - 2
     - ``clk``
     - 774
     - 42.444, 42.732 um
   * - 3
     - ``clk``
     - 773
     - 43.020, 43.308 um
   * - 4
     - ``clk``
     - 774
     - 43.596, 43.884 um
   * - 5
     - ``clk``
     - 773
     - 44.172, 44.460 um
   * - 6
     - ``clk``
     - 774
     - 44.748, 45.036 um
   * - 7
     - ``clk``
     - 773
     - 45.324, 45.612 um
   * - 8
     - ``clk``
     - 774
     - 46.764, 47.052 um
   * - 9
     - ``clk``
     - 773
     - 47.340, 47.628 um
   * - 10
     - ``clk``
     - 774
     - 47.916, 48.204 um
   * - 11
     - ``clk``
     - 773
     - 48.492, 48.780 um
   * - 12
     - ``clk``
     - 774
     - 49.068, 49.356 um
   * - 13
     - ``clk``
     - 773
     - 49.644, 49.932 um
   * - 14
     - ``clk``
     - 774
     - 50.220, 50.508 um
   * - 15
     - ``hclk``
     - 101
     - 52.524, 52.860 um

The chains hold 11,703 flops, and the longest need 774 shift cycles. Since each flop shifts the complement of the
one before it, the chains of 773 and 101 flops deliver their pattern inverted at ``scan_out``. The chain trace of
``make PART=strip scan-sim`` on the routed netlist finds the same lengths and polarity, and shift passes through all
16 chains (``build/strip/verif/scan/chains.txt`` and ``shift.log``). The tree stage
still cuts the chains by clock leaf along x and turns their ends toward the south edge, so a chain at the west end
runs its ``scan_in`` and ``scan_out`` wires about 330 um to the east edge (Design review, Y8).

``scan_en`` has 11,788 ends: the SE pins of the 11,703 chained flops and the 75 clock gates, and 10 ends in the SRAM
wrappers, through which it holds each SRAM's ``ce_in`` and ``we_in`` and its clock gate's ENA off. The tree stage
removes placement's buffers and inverters from the net and builds a balanced tree of 293 buffers (a root, 4, 32 and
256 leaves of at most 48 loads). The port's buffer stands just inside the port on the east core edge, and a trunk of
3 buffers, at most 60 um apart, carries it 188.0 um to the tree's root. Every SE pin is therefore 8 cells from the
port. The six wrapper ends that take ``scan_en`` inverted hang on one inverter from the port
(``build/strip/logs/10_cts.log``, ``build/strip/verif/scan_enable_depth.txt``).

.. list-table::
   :header-rows: 1

   * - tree of ``scan_en``
     - figure
   * - cells from the port to every SE pin
     - 8 (port buffer, 3 trunk buffers, 4 tree levels), at 11,778 SE pins
   * - trunk
     - 3 buffers over 188.0 um
   * - delay from the port to the SE pins, tree stage
     - 303.4 to 476.1 ps at SS, 188.4 to 342.3 ps at FF
   * - SE pins tied low off the tree
     - 52 (the spare flops and clock gates)

Timed under the shift SDC at the tree stage, every end of ``scan_en`` meets setup and hold at both corners (ps,
worst of each kind, ``build/strip/reports/10_cts_scan_enable.txt``):

.. list-table::
   :header-rows: 1

   * - ends of ``scan_en``
     - count
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - scan flop SE
     - 11,703
     - 6,595.3
     - 237.5
     - 6,907.4
     - 154.6
   * - clock gate SE
     - 75
     - 6,737.1
     - 317.2
     - 6,985.8
     - 196.5
   * - SRAM clock gate ENA
     - 5
     - 6,727.2
     - 299.3
     - 7,020.2
     - 179.3
   * - SRAM ``ce_in``
     - 5
     - 6,800.9
     - 179.4
     - 7,038.6
     - 92.9
   * - SRAM ``we_in``
     - 5
     - 6,818.6
     - 194.3
     - 7,056.8
     - 98.0

The route stage times the shift mode's hold again on its own extraction, at SS and FF, and fails on a miss. On the
strip the worst shift hold is +25.2 ps at SS and +8.8 ps at FF, both on the scan hop from
``u_engine.res_transition`` to ``u_validator.group_q[44]``, with no end missing
(``build/strip/reports/11_route_shift_hold.txt``). The sign-off's worst shift hold, +27.9 ps at SS and +9.8 ps at
FF, is also on scan hops, and its worst shift setup, +6,633 ps at SS, is on ``scan_en``.

Spare cells
~~~~~~~~~~~

The strip holds release 3.0's 432 spare cells in 36 clusters, with the same names, masters and ties (84 tie cells):
``regs1`` to ``regs4``, ``slave1`` and ``slave2``, ``events1`` and ``events2``, ``validator1`` and ``validator2``,
and ``picker1`` and ``picker2`` beside their units, and ``core01`` to ``core24`` spread over the core by cell
density. Every spare is fixed, tied, open at its outputs, on no chain and on no clock net, and none is used. The list
with each cell's place is ``views/gigha_pur_strip/gigha_pur_spares.txt``, written by ``make PART=strip handoff``
(``build/strip/handoff/gigha_pur_spares.txt``). ``make PART=strip check-spares`` passed on the routed layout with
432 cells in 36 clusters, and the list it wrote (``build/strip/verif/spares.txt``) equals the hand-off list.

Earlier releases
----------------

Release 2.1 is release 2.0 with one metal-only change, ECO 2, which adds the sticky flag ``STATUS.COUNT_WRAP``
(Software). It is made from 12 of release 2.0's spare cells and 30 rerouted nets on M2 to M7 and vias V1 to V6,
so every cell, the base layers, M1, M8, M9, the outline, the pins and pin order, the clock tree's cells and the
chains are release 2.0's. The views in ``views/`` are release 2.1's, and release 2.0's, written by the same scripts,
are in ``views/2.0``. What changes for the chip: bit 5 of ``STATUS``, 12 spares fewer (Spare cells), a hand-off
netlist without ``assign`` statements, and timing models that carry ``scan_en``'s setup and hold, which replace
release 2.0's rule for changing ``scan_en`` (Scan). Figures that name release 2.1 come from its layout and sign-off
(``doc/release.rst``, Release 2.1).

Release 2.0 is the channel laid out again from RTL for the chip's next tape-out, and drops into release 1.3's slot:
the outline, the pins and pin order, the abstract, the clocks, the port budgets, the latency, the register map and
the function are release 1.3's. The committed views in ``views/`` are release 2.0's (the abstract is byte-equal to
release 1.3's). What changes for the chip: the SRAMs are clocked ahead of the registers and the insertion at the
registers rises to about 286 ps at SS, which the hand-off SDCs carry (Clocks); the chains are ordered by clock leaf
and hold 773 or 774 flops (Scan); the earliest change of ``scan_en`` falls from 260 ps to 110 ps after a clock
edge at SS (Scan); and 432 spare cells are built in (Spare cells). Figures below that name release 2.0 come from its
layout (routed DEF md5 ``f4a09762``) and its sign-off (``doc/release.rst``, Release 2.0). The rest of this note's
history of releases 1.0 to 1.3 stands for comparison.

Release 1.3 (commit ``a761f26``) adds the read-only register ``EVENT_COUNT`` at 0xC24 (Software) by a functional
ECO on release 1.2's routed layout (ECO DEF md5 ``d6179b92``). It adds 255 cells, 32 of them scan flops on chain 8, and moves and removes
none, so the outline, the pins, the abstract and the supply grid are release 1.2's, and so is every figure below that
names release 1.2. The committed views in ``views/`` are release 1.3's, and the register, the chain lengths, the
shift figures of the hand-off netlist and the clock gates that ``report_disabled_edges`` lists are measured on
release 1.3 (Scan). Its sign-off figures are in ``doc/release.rst`` (Release 1.3).

Release 1.2 (commit ``b3b3fde``, routed DEF md5 ``a74ae560``) keeps the outline, the supply pins, the port list,
every signal pin position and the function of releases 1.0 and 1.1. It changes the clock gates inside the block (74
in all), the placement and routing. Its power, IR drop and clock figures are given below from its own sign-off
(Supply pins, Clocks) and the committed views in ``views/`` are its own. The port slacks, chain lengths, port
arrivals and view checks are also release 1.2's, from its sign-off, ``make handoff``, ``make check-views`` and the
scan runs of the same build. The routed layout of release 1.1, first built at commit ``5cf84b4`` (routed DEF md5
``67950c6d``), still gives release 1.1's clock tree in Clocks for comparison, and two things that were not measured
again for release 1.2: the clock gates that ``report_disabled_edges`` listed and the shift slacks of the hand-off
netlist (Scan). Each of these names ``5cf84b4``. ``make check-views`` ran on the release 1.2 views in its release run
and passed (``runs/signoff.rst``).

Release 1.1 recovered power on release 1.0's block (the layout of commit ``82bb520``) with 47 new clock gates, 82 in
all, and the SRAM clocks gated by their chip enables (Gigha-PUR channel specification, Power). The weight banks
still stand flush with the west core edge (Gigha-PUR channel specification, Floorplan). The layout was placed and
routed anew, with a 4 um halo on the pin edges of the weight banks and the template store and a placement density
of 0.62, so cell sizes, buffers, the clock tree and the chain lengths differ from release 1.0. The pin positions and
the figures from ``make handoff`` and ``make check-views`` below are taken from release 1.2's layout.

Hand-off files
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final checkpoint of the flow.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``gigha_pur.gds``
     - routed layout with the kit's standard-cell layouts merged in. The five SRAMs stay as their LEF abstracts
       (pins and obstructions), because the kit has no layout for them.
   * - ``gigha_pur.lef``
     - abstract of the block: outline, the 266 signal pins, VDD and VSS on M9, and obstructions over the whole die
   * - ``gigha_pur_ss.lib``
     - timing model at SS (0.63 V, 100 C), library ``gigha_pur_ss``
   * - ``gigha_pur_ff.lib``
     - timing model at FF (0.77 V, 0 C), library ``gigha_pur_ff``
   * - ``gigha_pur.v``
     - routed netlist with the clock tree, its 75 clock gates, the 16 stitched scan chains and the spare cells. Fill
       and tap cells are left out, because they have no timing view. Each port's net carries the port's name, so
       the netlist has no ``assign`` statement (from release 2.1; release 2.0 joined each ``scan_out`` port to the
       buffer in front of it by one).
   * - ``gigha_pur.spef``
     - parasitics extracted from the routed layout with the kit's extraction rules, which serve both corners, with
       the port nets named as in the netlist
   * - ``gigha_pur_func_ss.sdc``, ``gigha_pur_func_ff.sdc``
     - functional-mode constraints with plain port delays, at SS and at FF
   * - ``gigha_pur_shift_ss.sdc``, ``gigha_pur_shift_ff.sdc``
     - scan shift constraints with plain port delays and ``scan_en`` held at the scan flops (Scan), at SS and at FF
   * - ``gigha_pur_spares.txt``
     - every spare and tie cell with its master, place, orientation and cluster (Spare cells)

The SDCs need no other file. Each port delay is its budget (Port budgets) with the block's mean clock arrival at
that corner added for inputs and taken off for outputs. Outputs under the latency-free ``scan_out`` bound keep their
delay for that bound. Timing the block in the chip gives the arrivals.

The abstract and both timing models open with a ``Generated by make handoff`` line. They are also committed under
``views/``, and the sign-off's rebuilt check holds the committed copies equal to a fresh ``make handoff``. After a
layout change, ``make views`` copies the new ones there. The copies in ``views/`` are identical to the ones built
from the release 1.2 layout (``b3b3fde``), and the rebuilt check of its sign-off found no difference. The abstract is
also identical to those of releases 1.0 and 1.1.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 252.72 x 128.52 um (32,480 um2)
   * - core
     - 248.4 x 124.2 um, 2.16 um inside each die edge
   * - rows, sites
     - 0.27 um, 0.054 um
   * - 16 instances
     - 0.52 mm2 of die

The outline was frozen at commit ``fd84cf9``, and the sign-off of release 1.2 (``b3b3fde``) gives the same die and
core sizes.

The abstract obstructs the whole die on every metal layer from M1 to M9 and on the threshold-voltage layers (LVTN,
LVTP, SLVTN, SLVTP). The top therefore routes nothing across the block and reaches it only at its
pins, and keeps its own cells outside the die. Inside the block, signals use M2 to M7 and power uses M8 and M9.

Pins
----

Every signal pin lies on the die edge and reaches 0.084 um into the die, 0.024 um wide. Positions are pin centres.
Releases 1.1 and 1.2 keep every signal pin where release 1.0 put it, so these are release 1.0's positions. Release
1.0's placer ordered the bits of a bus by its own wiring, not by index, so the top takes each bit's position from
the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
     - position
   * - west
     - M4
     - ``s_data[11:0]``
     - 12
     - y = 56.268 to 57.324 um, at 0.096 um pitch
   * - west
     - M4
     - ``s_valid``
     - 1
     - y = 57.420 um
   * - east
     - M4
     - ``ev_data[127:0]``
     - 128
     - y = 50.124 to 74.604 um
   * - east
     - M4
     - ``ev_valid[0]``, ``ev_valid[1]``
     - 2
     - y = 54.636 and 55.884 um
   * - north
     - M5
     - ``hclk``
     - 1
     - x = 89.580 um
   * - north
     - M5
     - ``hresetn``
     - 1
     - x = 67.596 um
   * - north
     - M5
     - ``ahb_hrdata[31:0]``
     - 32
     - x = 45.612 to 50.412 um
   * - north
     - M5
     - ``ahb_hwdata[31:0]``
     - 32
     - x = 52.140 to 132.780 um
   * - north
     - M5
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[1]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_haddr[11:0]``,
       ``ahb_hreadyout``, ``ahb_hresp``
     - 21
     - x = 127.596 to 130.284 um
   * - north
     - M5
     - ``ahb_htrans[0]``
     - 1
     - x = 4.044 um
   * - south
     - M5
     - ``clk``
     - 1
     - x = 126.348 um, the middle of the edge
   * - south
     - M5
     - ``rst_n``
     - 1
     - x = 127.500 um
   * - south
     - M5
     - ``scan_en``
     - 1
     - x = 98.412 um
   * - south
     - M5
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 32
     - x = 5.148 to 243.276 um, a pair under each chain (see Scan)

The west pins sit near mid-height, in the channel between the two weight banks, where the ADC deserializer abuts the
block. ``ahb_htrans[0]`` drives nothing inside the block, because the slave treats SEQ and NONSEQ alike, so
release 1.0's placer left it at the west end of the north edge, where it stays. It may be connected to the bus or
tied.

The north and south edges both carry pins, so instances stacked north to south need a routing channel between them.
The west and east edges face the deserializer and the event collector.

Supply pins
-----------

VDD and VSS are pins on M9 only. Each has 12 vertical straps, 1.6 um wide, from y = 2.151 to 126.369 um and 21.6 um
apart. The VSS straps start at x = 6.76 um and the VDD straps at x = 9.36 um. The M8 mesh below them and the lower
straps are inside the block and are not pins. The top's grid must land on the M9 straps, since the block has no
other supply connection.

Static IR drop of release 1.2 is given below, from its whole sign-off (routed DEF md5 ``a74ae560``) and the window
runs of ``runs/power.rst``. The analysis fed each net at its 12 pin shapes as ideal 0.7 V and 0 V supplies and drew
the power of the window at TT. The rail budget is 2% of the supply per rail, for the chip's grid and the block
together, so the last column is what the chip may lose up to the block's M9 straps. The worst case is the pileup
run's streaming window, whose drop equals the workload's within 0.01 mV, since both are set by weight bank 1, read
in every streaming cycle.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop in the block, pileup streaming
     - at
     - left to the chip
   * - VDD
     - 4.31 mV (0.62%)
     - weight bank 1's supply pins, (18.79, 102.96) um
     - 1.38% (9.7 mV)
   * - VSS
     - 4.43 mV (0.63%)
     - weight bank 1's supply pins, (18.79, 102.58) um
     - 1.37% (9.6 mV)

Power at TT in each window of the bench runs, with the 11.8 mW of specified SRAM power counted. A chip team budgets
the streaming figure, and the pileup run's for the worst case.

.. list-table::
   :header-rows: 1

   * - window
     - run, from and to
     - one instance
     - 16 instances
     - IR drop VDD / VSS
   * - streaming (signed off)
     - ``workload``, 21,384.2 ns (the edge that captures the first sample) to the end, 10,624 cycles
     - 30.26 mW, of which 0.82 mW leakage
     - 484 mW
     - 0.62% / 0.63%
   * - streaming, worst case
     - ``pileup``, 21,384.2 ns to the end, 9,344 cycles
     - 30.87 mW
     - 494 mW
     - 0.62% / 0.63%
   * - configuration
     - ``workload``, 0 to 21,384.2 ns
     - 15.48 mW
     - 248 mW
     - 0.36% / 0.37%
   * - whole run
     - ``workload``, 0 to the end, 31,965 cycles
     - 20.43 mW
     - 327 mW
     - 0.44% / 0.45%

In the streaming window the SRAMs draw 16.2 mW (11.8 mW of it specified), sequential cells 5.7 mW, the clock tree
with its gates 2.7 mW and combinational cells 5.7 mW. Activity came from simulations without cell delays, so glitch
power is left out. The streaming figure misses the 26.0 mW target (``runs/power.rst``, Limits).

Clocks
------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both. Every crossing between them is inside the block (the bus bridge and the reset
synchronizer), so the chip times the two clocks of an instance as asynchronous. ``hclk`` may stop while no transfer
is in its address or data phase. The channel runs on, the AHB-Lite outputs hold, and the next transfers are answered
normally, also after a core reset whose internal reset ended during the stop; one still in progress when ``hclk``
starts again is answered as in Resets and start.

Release 2.0's tree holds 75 clock gates (the counter's among them) and is balanced by the tree builder to a 20 ps
bound with BUFx4 to BUFx12 sized by load, about 820 leaves. Each SRAM's clock gate hangs two or three levels above
its neighbours' leaves through a BUFx12 tap, so the SRAMs are clocked ahead of the registers: by 106.7, 85.2, 60.3, 54.5 and
51.9 ps at SS (weight banks 0 and 1, template store, even and odd history banks) and 66.5, 46.5, 37.6, 33.4 and
30.7 ps at FF, on the sign-off's extraction (``make macro-paths``). No path runs from a port to an SRAM or back, so the offsets change no port budget. At the
registers, from release 2.0's sign-off (functional mode, its own extraction), ``clk`` has an insertion of 286.4 ps
and a skew of 17.9 ps at SS, and the port registers lie within 7.8 ps of the mean (``port_skew_ns``). The clock slew
at TT is 34.8 ps. The hand-off SDCs take the register mean of each corner as before. The rest of this section gives
releases 1.2 and 1.1 for comparison.

The clock tree of release 1.2 holds 74 clock gates. Each of the five SRAMs is clocked through a gate enabled by its
own chip enable, as in release 1.1, and further gates stop the MAC lane groups on zero activations, the activation
broadcast, the weight word, conv1's filters and parameters, the history and template read words, the fitter's work
for cells without an accepted candidate, the baseline window and the idle load-enable registers (event words, the
picker's decision, the engine's results, the crossing's payload and read data). Every gate takes ``scan_en`` as its
test enable. The gates are inside the block and change nothing at its pins. The leaf clusters hold up to 48 sinks
within 80 um, and the sign-off's clock slew is 34.0 ps at TT.

Insertion delay and skew at the block's registers of release 1.2, from its sign-off (routed DEF md5 ``a74ae560``,
functional-mode timing sessions with propagated clocks and the sign-off's own extraction) and, for the earliest and
latest arrival, from ``make targets`` in the release run. A register's arrival is that of the clock edge which
triggers it, midway between its early and late arrival with the 5% derates. Insertion is the mean of these arrivals
over the registers of the clock, and skew is the latest minus the earliest. SRAM clock pins and clock gates are not
registers here. The sign-off reports the ``clk`` figures at SS as ``clock_latency_ns`` and ``clock_skew_ns``.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - insertion
     - earliest, latest
     - skew
   * - ``clk``
     - SS
     - 11,569
     - 240.0 ps
     - 230.0, 255.1 ps
     - 25.1 ps
   * - ``clk``
     - TT, FF
     - 11,569
     - 180.9 ps, 147.7 ps
     - not measured
     - not measured
   * - ``hclk``
     - SS
     - 101
     - 85.8 ps
     - 84.7, 87.5 ps
     - 2.8 ps
   * - ``hclk``
     - TT, FF
     - 101
     - 64.8 ps, 52.6 ps
     - not measured
     - not measured

The sign-off's ``port_skew_ns`` of release 1.2 is 15.4 ps, the largest distance of a port register from the mean
arrival over both modes, against 30 ps allowed in the functional mode and 0.5 ns in the shift mode. The rest of this
section gives release 1.1's figures, measured in the same way.

The clock tree of release 1.1 held 82 clock gates, 47 of them new in release 1.1 (Gigha-PUR channel specification,
Power). Its insertion and skew at the block's registers, from the sign-off, ``5cf84b4``, with the last column the
largest distance of a port register from the mean:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - insertion
     - earliest, latest
     - skew
     - port registers
   * - ``clk``
     - SS
     - 11,561
     - 250.9 ps
     - 236.6, 266.9 ps
     - 30.2 ps
     - 12.2 ps
   * - ``clk``
     - FF
     - 11,561
     - 149.7 ps
     - 139.3, 163.7 ps
     - 24.3 ps
     - 9.1 ps
   * - ``hclk``
     - SS
     - 101
     - 73.4 ps
     - 72.1, 74.2 ps
     - 2.1 ps
     - 1.2 ps
   * - ``hclk``
     - FF
     - 101
     - 43.9 ps
     - 42.9, 44.5 ps
     - 1.6 ps
     - 1.0 ps

The sign-off's ``port_skew_ns`` of 15.9 ps is the largest over both modes and comes from the shift mode, whose port
registers are the first and last flop of each chain. Chain 12 ends on a register of the history read word, which
sits behind the history read gate with the block's latest registers and is clocked 15.9 ps after the ``clk`` mean at
SS, where the shift mode allows 0.5 ns.

``make targets`` measures insertion and skew with the same definitions in the open timer, at SS in the functional
mode, on the final netlist. By default it takes the sign-off's SS parasitics, and on the ``5cf84b4`` layout it then
gives every register's arrival as the sign-off does, to 0.001 ps. With the route stage's parasitics instead (``make
targets CLOCK_SPEF=build/flow/11_route.spef``), the flow's extractor reads 1.3 ps less insertion and 0.6 ps less skew
for ``clk``.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - ``make targets``, sign-off parasitics
     - ``make targets``, route parasitics
   * - ``clk`` insertion (mean arrival) at SS
     - 250.9 ps
     - 250.9 ps
     - 249.6 ps
   * - ``clk`` skew (latest minus earliest arrival) at SS
     - 30.2 ps
     - 30.2 ps
     - 29.6 ps
   * - ``hclk`` insertion at SS
     - 73.4 ps
     - 73.4 ps
     - 72.4 ps
   * - ``hclk`` skew at SS
     - 2.1 ps
     - 2.1 ps
     - 2.1 ps

The flow's own clock report after routing counts the SRAM clock pins too, and takes each pin's early arrival with
the early derate and its late arrival with the late derate, so it reads wider. For ``clk`` it spans 213.0 to
287.4 ps at SS and 127.1 to 175.1 ps at FF on the rising edge, and 230.2 to 307.4 ps at SS on the falling edge.
``make targets`` also prints the largest of its figures under these definitions: 307.4 ps latest late arrival and
77.2 ps latest late minus earliest early arrival for ``clk``.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the block's registers, not from the clock pin. The top's
share is the port delay in the block's own functional constraints, and the block's share is the rest of the period.
Minimum delays are 0 ps, so an input must not change before the block's mean clock arrival, and an output does not
change before it. The hand-off SDCs carry these budgets moved to the clock pins (Timing the block in the chip).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - top's share
     - block's share
   * - ``s_valid``, ``s_data``
     - ``clk``
     - 380 ps from the clock edge to the block's pin
     - 620 ps
   * - ``ev_valid``, ``ev_data``
     - ``clk``
     - 500 ps from the block's pin to the top's register
     - 500 ps
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 1.1 ns
     - 1.4 ns
   * - AHB-Lite outputs
     - ``hclk``
     - 1.1 ns
     - 1.4 ns

The remaining ports carry no budget in the functional mode:

- ``rst_n`` is asynchronous. Its path to the reset synchronizer is bounded to 1.0 ns, and hold is not checked.
- ``scan_in`` and ``scan_out`` are bounded to 1.0 ns, chains 0 to 14 on ``clk`` and chain 15 on ``hclk``.
- ``scan_en`` must be held low. The shift mode runs both clocks at 10 ns with ``scan_en`` high.

The 1.0 ns bounds ignore clock latency.

In the sign-off of release 1.2 (``b3b3fde``), the tightest output was ``ev_data[69]``, with 238 ps of setup slack at
SS.

Timing the block in the chip
----------------------------

The chip's SDC defines ``clk`` and ``hclk`` at its own sources and propagates them. With the timing models, every
arc starts at the block's ``clk`` or ``hclk`` pin and holds the block's clock tree, so paths between the top's
registers and the block are timed without any port delay for the block. The top balances its own registers to the
block's insertion delay, which the models give as the clock pins' clock-tree path.

Where the top needs the budgets as constraints at the block's pins, for instance to budget the wiring to the
deserializer and the event collector, the hand-off SDCs give them as plain input and output delays against ``clk``
and ``hclk`` at those pins. Each budget of Port budgets then moves by the insertion delay ``L`` of its clock at that
corner. Input delays, maximum and minimum, grow by ``L``, because the registers take the edge that much later than
the pin, and output delays shrink by ``L``. At SS, for example, the sample inputs get a maximum input delay of
619.7 ps (380 + 239.7) and the event outputs a maximum output delay of 260.3 ps (500 - 239.7).

Outputs that carry only a latency-free bound keep their maximum delay of 0 ps, because the timer leaves the clock
arrival out of that bound too. These are ``scan_out`` in the functional SDCs and the functional outputs in the shift
SDCs. Their minimum delays still shrink by ``L``.

.. list-table::
   :header-rows: 1

   * - insertion delay added to the port budgets
     - SS
     - FF
   * - ``L`` of ``clk``
     - 239.7 ps
     - 147.2 ps
   * - ``L`` of ``hclk``
     - 85.9 ps
     - 52.5 ps

``make handoff`` measures ``L`` as the mean arrival over the registers on the flow's own extraction of the release
1.2 layout, once per mode, and both modes give the same figures (``build/flow/handoff_func_arrival.txt`` and
``handoff_shift_arrival.txt``). They lie within 0.5 ps of the sign-off's insertion in Clocks (240.0 and 147.7 ps for
``clk``, 85.8 and 52.6 ps for ``hclk``), which comes from the sign-off's own extraction. For ``clk`` they are 0.2 ps
(SS) and 0.5 ps (FF) below it, and for ``hclk`` 0.2 ps above and 0.1 ps below it.

Timing models
-------------

Each model was written from the routed layout and its extracted parasitics, in a session that held only that
corner's cell libraries. The SRAMs have one typical view, which serves both corners. Each model holds the 266
port bits, as ten buses and the scalar pins.

- The arcs count from the ``clk`` and ``hclk`` pins and include the block's clock tree.
- The insertion delay also stands as the clock pins' clock-tree path, 218 to 259 ps for ``clk`` at SS and 133 to
  164 ps at FF, and 73 to 80 ps and 46 to 50 ps for ``hclk`` (minimum and maximum path, rising edge). While the
  top's clocks are still ideal, the timer takes it off the arcs. With both models in one session it then took the
  SS figure off the FF arcs too, so time ideal clocks one corner at a time. With propagated clocks both corners
  read correctly in one session.
- The models were written without the SDC's driving cells, so the top's own drivers are the only ones counted.
- From release 2.1 the models are written with ``scan_en`` free rather than held at 0, so they carry its setup and
  hold to ``clk`` for the scan flops, clock gates and SRAM enables (Scan). Every other pin's arcs are those that a
  model written with ``scan_en`` held at 0 gives.
- The setup and hold arcs already include the block's 5% derates. The clock-to-output arcs are nominal, so the
  top's derate applies to those only. The models hold no clock uncertainty, and the top applies its own.
- No port path crosses between ``clk`` and ``hclk``, so the crossing bounds touch no arc. The block's latency-free
  1.0 ns bounds on ``scan_in``, ``scan_out`` and ``rst_n`` cannot be held in a model, whose arcs count from the
  clock pin. Against those bounds the models read the ``scan_out`` arcs tighter and the ``scan_in`` and ``rst_n``
  arcs looser, by about the clock arrival (table below). The top must therefore not rely on the models for the
  ``scan_in`` and ``rst_n`` bounds, and can check them on the netlist with a hand-off SDC.

.. list-table::
   :header-rows: 1

   * - ports
     - model against the block's bound
     - SS
     - FF
   * - ``scan_out[14:0]``
     - tighter
     - 252 to 259 ps
     - 153 to 159 ps
   * - ``scan_out[15]``
     - tighter
     - 90 ps
     - 55 ps
   * - ``scan_in[14:0]``
     - looser
     - 213 to 231 ps
     - 131 to 148 ps
   * - ``scan_in[15]``
     - looser
     - 75 ps
     - 46 ps
   * - ``rst_n``
     - looser
     - 213 ps
     - 132 ps

Each figure is the difference between the model's and the netlist's setup slack, from the port reports of ``make
check-views`` on the release 1.2 layout and its models.

The top checks setup with the SS model and hold with both. The clock-tree paths above are the models' values at the
smallest input slew, from ``make handoff`` on the release 1.2 layout.

``make check-views`` times each model alone and the netlist with its parasitics under the same functional hand-off SDC
at each corner, and compares every port's figures. The table gives some of them from its run on the release 1.2
layout, in ps from the clock pin's edge with the SDC's derates. For an input the figure is the setup or hold time at
the pin, and for an output the delay from the clock pin to the output.

.. list-table::
   :header-rows: 1

   * - port
     - check
     - SS netlist
     - SS model
     - FF netlist
     - FF model
   * - ``s_valid``
     - setup
     - -75.3
     - -75.2
     - -58.2
     - -58.2
   * - ``s_data[0]``
     - hold
     - 169.0
     - 169.1
     - 109.3
     - 109.3
   * - ``ev_data[0]``
     - clock to output, maximum
     - 452.7
     - 453.3
     - 258.3
     - 258.7
   * - ``ev_valid[0]``
     - clock to output, minimum
     - 347.9
     - 347.9
     - 201.2
     - 201.3
   * - ``ahb_hsel``
     - hold
     - -16.7
     - -11.6
     - -1.8
     - 0.7
   * - ``ahb_haddr[0]``
     - setup
     - 149.4
     - 149.4
     - 70.9
     - 70.8
   * - ``ahb_hrdata[0]``
     - clock to output, maximum
     - 244.5
     - 245.2
     - 132.8
     - 133.1

In that run, over the 458 setup, hold and clock-to-output figures of the ports outside the latency-free bounds
(``scan_en`` and ``ahb_htrans[0]`` are untimed), the models read at most 0.3 ps looser and at most 12.4 ps tighter
than the netlist at SS, and 0.2 ps looser and 7.0 ps tighter at FF, taken as the difference of the slacks. The
models read tightest in the hold of the AHB-Lite address inputs (``ahb_haddr[10]`` and ``ahb_haddr[6]`` at both
corners) and loosest in the setup of the write data (``ahb_hwdata[0]`` at SS, ``ahb_hwdata[1]`` and
``ahb_hwdata[21]`` at FF). The clock-to-output arcs agree within 0.8 ps. With the derates removed, the netlist's
setup and hold figures drop by 4 to 21 ps while the models' move by at most 0.3 ps, because the derate is already in
those arcs. ``make check-views`` keeps the comparison of the ports above in ``build/flow/view_checks/``
(``ports_ss.txt``, ``ports_ff.txt``). The spread over all ports was taken by running the same comparison on every
port of the timer's port reports in that folder.

The view check also times the netlist under both shift SDCs. On the release 1.2 netlist every one of the 11,675
register clock pins, the five SRAM clock pins included, sees its clock at the edge that triggers it, at SS and at
FF, and the check fails on any that does not. A shift SDC that holds ``scan_en`` at the port, as release 1.0's
hand-off SDCs did, leaves 10,927 of them without that edge in the open timer, because of the kit's clock gates
(Scan). A top that times the shift mode with the open timer must therefore hold ``scan_en`` at the scan flops' SE
pins, as the hand-off shift SDCs do.

Resets and start
----------------

``rst_n`` is active low and may change at any time relative to both clocks. No scan flop of the kit has an
asynchronous reset, so each instance samples ``rst_n`` through a two-flop synchronizer on ``clk`` and resets its
registers synchronously, in both directions.

- Assertion reaches the internal reset on the third ``clk`` edge after ``rst_n`` falls. ``clk`` must run while
  ``rst_n`` is low, and ``rst_n`` must stay low for at least two ``clk`` cycles so that every synchronizer sees it.
- On release the synchronizer's output starts a 16-cycle count, and the internal reset ends on the 19th ``clk`` edge
  after ``rst_n`` rises. An instance whose first synchronizer stage misses that edge ends one cycle later, so the
  16 channels released by one ``rst_n`` edge can leave reset one cycle apart.
- To keep the stamps of all channels aligned, the readout controller holds ``s_valid`` low for at least 24 ``clk``
  cycles after ``rst_n`` rises and then starts every channel's stream in the same cycle. The first ``s_valid`` of
  each channel gets sample count 0 and fixes its slot phase (Gigha-PUR channel specification, Sample timeline).

``hresetn`` is the fabric reset, synchronous to ``hclk`` and used without a synchronizer. It is timed as an
AHB-Lite input with the 1.1 ns budget, so the chip releases it on an ``hclk`` edge from its own synchronizer.

What each reset does, and the first access after it, follows Gigha-PUR interface, Resets, and the second review's
rows S1 to S5 in Design review.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
     - first access
   * - power-up, both resets
     - SRAM contents are unknown, registers take their reset values, the active bank is bank 0 and ``RUN`` is 0
     - software reads ``STATUS`` until it gets no ERROR, then loads both memories (see Software)
   * - ``rst_n`` alone
     - the channel's timeline, registers, counters, slice staging and active-bank pointer are reset. SRAM
       contents stay.
     - ERROR from when the slave sees the core reset until about 30 core cycles after it ends. An access that
       ended in ERROR may or may not have taken effect and is repeated. A weight or template word whose slices
       were being staged is written again from its first slice.
   * - ``hresetn`` alone
     - the channel runs on and its events keep their timing. Staging and registers are kept.
     - accepted in the first ``hclk`` cycle after ``hresetn`` rises, with ``ahb_hreadyout`` low for at least four
       ``hclk`` edges on a transfer that crosses to the core (S4)

After a core reset the active bank is bank 0, so software swaps again if bank 1 holds its network, and sets
``RUN``. A swap before the first sample is taken at once (S2). The first ``s_valid`` must then come at least 8 core
cycles after the swap request reaches the core, which is met once the ``CTRL`` write has completed and 8 core
cycles have passed. Every event strobe leaves exactly 352 core cycles after the first sample of its cell.

Software
--------

Each instance decodes ``ahb_haddr[11:0]`` and takes 32-bit single transfers. The chip's decoder gives every
instance its own ``ahb_hsel`` and a 4 KB window. The map, with the registers and their reset values, is in
Gigha-PUR interface, AHB-Lite slave and Registers.

.. list-table::
   :header-rows: 1

   * - address
     - target
   * - 0x000 to 0x7FF
     - shadow weight bank, 64 words of 8 slices
   * - 0x800 to 0xBFF
     - template store, 128 words of 2 slices
   * - 0xC00 to 0xC27
     - ``CTRL``, ``STATUS``, ``NEW_NET_CELL``, six parameter registers and ``EVENT_COUNT`` (0xC24, from release 1.3)
   * - 0xC28 to 0xFFF
     - none, ERROR

A register access takes about 6 ``hclk`` cycles, because it crosses to the core and back by handshake. The bring-up
sequence is:

#. Load the template store. Word ``w`` is written as slice 0 at ``0x800 + 8w`` and then slice 1 at ``0x804 + 8w``,
   which commits the word.
#. Load the shadow bank. Slices 0 to 6 of word ``w`` go to ``4s + 32w`` in any order and slice 7 to ``0x1C + 32w``
   last, which commits the word. The word layout is in Gigha-PUR channel specification, Bank word layout.
#. Write ``CTRL`` = 0x2 to swap. Before the first sample the swap ends in the next core cycle. Read ``STATUS``
   until ``SWAP_BUSY`` is 0 and ``ACTIVE_BANK`` shows the loaded bank.
#. Set ``BL_THRESH``, ``GAIN``, ``CONF_THRESH``, ``SEP_MIN``, ``SHIFTS`` and ``RES_THRESH`` where the reset values
   do not serve.
#. Write ``CTRL`` = 0x1 to set ``RUN``. The picker opens about eight periods later, when ``STATUS.PICKER_OPEN`` reads
   1 (the cycles are in Gigha-PUR interface, Registers).

Every ``CTRL`` write also writes ``RUN`` from bit 0. A swap while events run is therefore written as 0x3. A write
of 0x2 clears ``RUN``, which closes the picker, and it opens again only about eight periods after ``RUN`` is set.

While running, software loads the new network into the shadow bank and swaps as above. A weight commit or read
during a swap waits with ``ahb_hreadyout`` low until the swap has ended, and a second request waits until the first
has ended (S5). ``NEW_NET_CELL`` then holds the first cell ``n`` of the new network, and the events of cells
``n-3`` to ``n+2`` carry the transition flag (S3). The cases where requests meet are listed in Gigha-PUR interface,
Where requests meet.

The slave answers with the two-cycle ERROR response, and the transfer has no effect, when:

- the address is unmapped (0xC28 to 0xFFF, and 0xC24 in releases before 1.3),
- ``ahb_hsize`` is not 2 (word),
- ``ahb_haddr[1:0]`` is not zero.

It also answers ERROR around a core reset, as in Resets and start.

``EVENT_COUNT`` counts the event words sent on both lanes since the core reset ended, modulo 2^32, so software
measures a channel's rate from two reads and checks that the aggregator lost no word. A fabric reset alone keeps it.
A read counts the words that left before the core cycle in which the core takes it (Gigha-PUR interface, Counting and
reading), which is 3 to 4 hclk cycles after its address phase on an idle bus.

At the peak rate the count wraps every 137 s (124.8 s at 1.1 GHz). From release 2.1, ``STATUS.COUNT_WRAP`` (bit 5)
is set when it wraps and stays set until a write of 0x20 to ``STATUS`` or a core reset, a fabric reset alone keeping
it. To keep the count past 2^32, software reads ``STATUS``, then ``EVENT_COUNT``, and adds 2^32 for a set flag
before it clears it. The flag records that the count has wrapped at least once since it was last cleared, not how
many times, and a clear also erases a wrap that came after the ``STATUS`` read, so the recipe loses no wrap only when
software reads at least once per wrap period (137 s at 1.0 GHz and 124.8 s at 1.1 GHz at the peak rate, longer at
lower rates). A wrap that falls between the two reads is credited one poll late, when the flag is next read; read in
the other order, ``EVENT_COUNT`` first, it would be credited one poll early. Release 2.0 reads 0 at bit 5.

Scan
----

The block has 16 chains, stitched after global placement and stitched again by clock leaf on the built tree. Each
chain holds registers of one clock only, so the chains need no lockup latches. Both clocks shift at
10 ns (100 MHz) with ``scan_en`` high, which also opens every clock gate and forces the SRAM chip and write enables
off, so a shift leaves the memories unchanged. The SRAM clock gates new in release 1.1 open as well, so each SRAM is
clocked on every shift edge with its enables off. ``scan_in`` and ``scan_out`` are budgeted 2.5 ns each against the
mean arrival of the chain's clock.

``scan_en`` is an input of the shift mode like ``scan_in``, with the same budget: it may change from 0 to 2.5 ns
after the mean arrival of ``clk`` at the block's registers, and likewise of ``hclk``, since chain 15 shifts on
``hclk``. Both the sign-off's shift SDC and the hand-off shift SDCs time it there. No constraint holds it constant
in the shift mode, so every transition of ``scan_en`` is checked against both clocks at SS and at FF.

It must not be held at 1 on the port in an SDC. Each ``ICG*_ASAP7_75t`` cell has three CLK to GCLK arcs: an
unconditional one for both edges, and two for the falling edge alone under the conditions ``ENA + !ENA*SE`` and
``!ENA*!SE``. When SE is a constant 1, the open timer finds the first condition true and disables the unconditional
arc, which is the only one that passes a rising edge. The registers behind all 75 clock gates then see only the
falling edge, so no path is launched or captured there, and ``check_setup`` names none of these registers.
``make check-views`` therefore requires, in both modes, that every register clock pin, SRAM clock pins included,
sees a clock at the edge that triggers it, and ``make check-views-fails`` shows it rejecting a hand-off shift SDC
to which ``set_case_analysis 1 [get_ports scan_en]`` is added.

``scan_en`` reaches 11,785 loads: the SE pins of the 11,703 chained flops and of the 75 clock gates, and seven gates
of the SRAM wrappers, through which it holds each SRAM's ``ce_in`` and ``we_in`` and its clock gate's ENA off. The
tree stage replaces placement's buffering of the net, which was a chain 0 to 11 buffers deep with one SE pin on the
port's own net, by a balanced tree. The loads are split in halves across the longer side of their box until a group
fits a leaf buffer, the buffers of each level are grouped the same way for the level above, and a buffer beside the
port drives the root. The stage then times the shift SDC at SS and FF beside the functional SDC, repairs hold in
both modes, and fails if any path from ``scan_en`` misses (``build/flow/reports/10_cts_scan_enable.txt``, with every
end's slack in ``10_cts_scan_enable_ends.txt``).

.. list-table::
   :header-rows: 1

   * - tree of ``scan_en``
     - figure
   * - buffers
     - 294: ``BUFx12f`` beside the port, a ``BUFx12f`` root, 4 and 32 ``BUFx12f`` with at most 8 loads each, and
       256 ``BUFx6f`` leaves with at most 48 loads each
   * - depth
     - 5 buffers from the port to every load
   * - delay from the port to the SE pins, routed
     - 189 to 281 ps at SS, 114 to 186 ps at FF

On the 1.1 GHz layout of release 3.0 (routed DEF md5 ``f0cf890f``), timed with its extracted parasitics under the
shift SDC, every end of ``scan_en`` meets setup and hold at both corners (ps, worst of each kind):

.. list-table::
   :header-rows: 1

   * - ends of ``scan_en``
     - count
     - setup, SS
     - hold, SS
     - setup, FF
     - hold, FF
   * - scan flop SE
     - 11,703
     - 6,859.4
     - 121.7
     - 7,107.7
     - 71.1
   * - clock gate SE
     - 75
     - 6,943.2
     - 204.3
     - 7,157.0
     - 120.9
   * - SRAM clock gate ENA
     - 5
     - 6,764.2
     - 395.5
     - 7,078.2
     - 222.0
   * - SRAM ``ce_in``
     - 5
     - 6,841.0
     - 252.6
     - 7,086.9
     - 121.7
   * - SRAM ``we_in``
     - 5
     - 6,904.4
     - 239.4
     - 7,107.6
     - 116.0

The sign-off's timing of the same layout gives 120.9 ps (SS) and 71.1 ps (FF) as the worst hold slack of ``scan_en``,
both at scan flop SE pins, and 6,764.5 ps and 7,078.2 ps as its worst setup slack. On placement's chain the same SDC
found the SE pin on the port's net 31.3 ps (SS) and 18.8 ps (FF) short of hold on the routed layout.

A chip meets the block when ``scan_en`` keeps to the port budget above. The hand-off shift SDCs state it against the
clock pins: at SS an input delay of 294.2 ps (min) to 2,794.2 ps (max) against ``clk`` and of 92.5 ps to 2,592.5 ps
against ``hclk``, and at FF 175.7 ps to 2,675.7 ps and 55.3 ps to 2,555.3 ps, the mean arrivals of the two clocks
being added to the budget. Under these SDCs the hand-off netlist with its parasitics and the timing models both
leave 141.7 ps of hold slack at SS and 83.0 ps at FF on ``scan_en`` against ``clk`` (172.1 ps and 107.8 ps against
``hclk``). A chip that times shift from the models needs no other rule, because the models carry ``scan_en``'s setup
and hold to both clocks, written with ``scan_en`` free (ps from the clock pin's edge, over the models' slew tables,
rising and falling ``scan_en``):

.. list-table::
   :header-rows: 1

   * - arc
     - SS
     - FF
   * - ``scan_en`` setup to ``clk``
     - 317 to 394, 344 to 436
     - 179 to 216, 180 to 240
   * - ``scan_en`` hold to ``clk``
     - 90 to 169, 101 to 193
     - 67 to 106, 52 to 111
   * - ``scan_en`` setup to ``hclk``
     - 189 to 267, 193 to 285
     - 115 to 153, 129 to 189
   * - ``scan_en`` hold to ``hclk``
     - -139 to -59, -132 to -39
     - -78 to -39, -94 to -35

So ``scan_en`` may change from 193 ps (SS) or 111 ps (FF) after a ``clk`` edge at the block's pin until 436 ps (SS)
or 240 ps (FF) before the next one. This replaces release 2.1's rule of about 317 ps at SS, which came from
placement's chain. At a 10 ns shift clock the window is more than 9 ns wide.

Shift timing of the hand-off netlist with its parasitics in the open timer (``make shift-figures``), under the
hand-off shift SDCs of each corner and under copies that hold ``scan_en`` at 1 on the port. The 12 spare clock
gates, whose inputs are tied low, are not counted, and the 40 spare flops, whose clock pins are tied low, are not
among the registers.

.. list-table::
   :header-rows: 1

   * - figure
     - SS, ``scan_en`` timed
     - SS, held at the port
     - FF, ``scan_en`` timed
     - FF, held at the port
   * - register clock pins without their active edge, of 11,708
     - 0
     - 10,959
     - 0
     - 10,959
   * - clock gates whose CLK to GCLK arc a constant disables
     - 0
     - 75
     - 0
     - 75
   * - unconstrained endpoints
     - 0
     - 16,311
     - 0
     - 16,311
   * - worst setup slack
     - 6,784.7 ps
     - 7,279.8 ps
     - 7,089.2 ps
     - 7,353.9 ps
   * - worst hold slack
     - 25.2 ps
     - 30.0 ps
     - 9.1 ps
     - 11.6 ps

With ``scan_en`` free the shift mode also times the functional paths through the scan muxes at 10 ns, so its
worst hold slack is that of a functional path or a scan hop, not of ``scan_en``.

``spare_core03_0``, the flop that holds ``COUNT_WRAP`` from release 2.1, is a register outside the chains: its SE
and SI stay tied low, so shift does not load or unload it and it captures its functional next state on every
edge. Pattern generation must model it as a non-scan register, whose value is unknown after a load. A ``STATUS``
read in a capture cycle puts that value into ``rsp_rdata[5]``, which is on chain 1. Its next-state gates cannot be
tested by single-capture patterns.

On release 2.1's routed netlist (ECO DEF md5 ``acd08d0e``) the chain trace of ``make scan-sim`` finds the same 16
chains, 11,700 flops, lengths and polarity as on release 2.0's (773 or 774 on each ``clk`` chain, 101 on ``hclk``),
and shift passes through all of them. ECO 2 moved no SI pin.

Chain lengths are from the tree stage's chain report on the release 2.0 layout (routed DEF md5 ``f4a09762``), and
polarity from the chain trace of ``make scan-sim`` on the routed netlist of the same layout. The chains are
stitched after global placement and stitched again on the built tree, ordered by clock leaf (Gigha-PUR channel
specification, Release 2.0), so a register's clones no longer sit next to it on its chain. The trace follows each
chain from ``scan_in`` to ``scan_out`` and agrees with the chain report. ``make scan-sim`` shifts patterns through all
16 chains of that netlist, and ``make four-state`` checks ``scan_out`` on every chain (``runs/signoff.rst``, Release
2.0). The pin positions are those of release 1.0. Pin positions are centres on the south edge.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
     - ``scan_in``, ``scan_out`` x
   * - 0
     - ``clk``
     - 773
     - inverted
     - 9.420, 11.436 um
   * - 1
     - ``clk``
     - 773
     - inverted
     - 25.980, 27.996 um
   * - 2
     - ``clk``
     - 773
     - inverted
     - 42.540, 44.556 um
   * - 3
     - ``clk``
     - 774
     - not inverted
     - 59.100, 61.116 um
   * - 4
     - ``clk``
     - 773
     - inverted
     - 75.660, 77.676 um
   * - 5
     - ``clk``
     - 773
     - inverted
     - 92.220, 94.236 um
   * - 6
     - ``clk``
     - 773
     - inverted
     - 108.780, 110.796 um
   * - 7
     - ``clk``
     - 774
     - not inverted
     - 122.364, 124.380 um
   * - 8
     - ``clk``
     - 773
     - inverted
     - 141.900, 143.916 um
   * - 9
     - ``clk``
     - 773
     - inverted
     - 158.460, 160.476 um
   * - 10
     - ``clk``
     - 773
     - inverted
     - 175.020, 177.036 um
   * - 11
     - ``clk``
     - 774
     - not inverted
     - 191.580, 193.596 um
   * - 12
     - ``clk``
     - 773
     - inverted
     - 208.140, 210.156 um
   * - 13
     - ``clk``
     - 773
     - inverted
     - 224.700, 226.716 um
   * - 14
     - ``clk``
     - 774
     - not inverted
     - 241.260, 243.276 um
   * - 15
     - ``hclk``
     - 101
     - inverted
     - 5.148, 7.164 um

The chains hold 11,700 flops. The longest need 774 shift cycles, 7.74 us at 100 MHz.

- The kit's scan flops have only an inverted output, so each flop shifts the complement of the one before it. A
  chain with an odd number of flops delivers its pattern inverted at ``scan_out``, as in the table.
- Chains 0 to 14 take the core registers in leaf order, sorted by the centre of each register's clock leaf from west
  to east, and walk north through the western leaves and south through the eastern ones, so that most chain ends
  lie near their pins. Chain 15 holds the fabric registers. The spare flops are on no chain.
- No chain ends on the first stage of a synchronizer.
- Shifting changes every register, including the active-bank pointer, so a scan test is followed by both resets
  and the software bring-up.

Spare cells
-----------

Release 2.0 holds 432 spare cells in 36 clusters for metal-only fixes. They change nothing at the block's pins,
timing models or abstract. Every name starts with ``spare_``. A cluster's cells are ``spare_<cluster>_<n>``, its
tie cells ``spare_<cluster>_tie<n>`` and their nets ``spare_<cluster>_tie<n>_net``. Clusters ``regs1`` to
``regs4``, ``slave1`` and ``slave2``, ``events1`` and ``events2``, ``validator1`` and ``validator2``, and
``picker1`` and ``picker2`` stand beside those units, and ``core01`` to ``core24`` are spread over the core by cell
density (picture ``runs/spares.png``).

Each cluster holds twelve LVT cells of x1 or x2 drive, one or two SDFHx1 and, beside the register block and the
other units, an ICGx1. Their inputs are tied low through TIELOx1 cells, at most 16 pins to a tie cell, and their
outputs are open. The spares are fixed, on no scan chain and on no clock net. The hand-off netlist holds them, so
its timing shows 40 registers with tied clock pins and 12 clock gates with tied inputs. The mix is in Gigha-PUR
channel specification, Spare cells. At TT they leak about 0.5 uW.

``views/gigha_pur_spares.txt`` lists every spare and tie cell with its master, its lower left corner in um, its DEF
orientation and its cluster, one a line, under a first line ``# Generated by scripts/check_spares.py``. ``make
handoff`` writes it from the final DEF with the check that each spare is fixed, tied and open at its outputs, and
the sign-off holds the committed copy equal to it.

Release 2.1's ECO 2 took 12 spares: ``spare_core03_0`` (SDFHx1, the flag, on clock leaf
``clknet_leaf_49_clknet_root7098``), ``spare_core03_5`` and ``_10``, ``spare_core05_1``, ``_2``, ``_4``, ``_5``,
``_6``, ``_7``, ``_10`` and ``_11``, and ``spare_slave1_9`` (Gigha-PUR channel specification, ECO 2). The list of
release 2.1 gives the 420 spares left as before, then the 12 used ones under a line ``# used by ECO 2`` with their
role and the net on each connected pin. Core03 keeps 9 of its 12 cells, core05 keeps 4 (one SDFHx1, BUFx2, AO22x1
and XOR2x1), slave1 keeps 11, and every other cluster is whole. Every tie cell keeps some of its loads. The used
spares and their nets are checked against that list (``make check-spares`` with ``SPARES_USED``), and the unused
ones as before.

What is estimated
-----------------

The SRAM macros have typical views only. The following figures rest on them and are estimates:

- Timing of every path through a macro at SS and FF, which the constraints derate by 10% instead of the 5% of the
  cells. The same single view stands in both timing models.
- The SRAM power (16.2 of the 30.26 mW), which comes from the macros' typical views and the per-macro power in the
  sign-off configuration (4.0 mW for a 64x256 bank, 1.5 mW for a 256x64 bank and 0.8 mW for the template store,
  11.8 mW in all). The saving of the SRAM clock gates is what the typical views charge for a clock edge.
- The IR drop, which is drawn from that power.

The sign-off of release 1.2 (``b3b3fde``) also left out the following:

- DRC ran on 68 of the die's 338 windows, and the macros are black boxes taken as their LEF pins in DRC and in LVS.
  ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins without extracting devices.
- IR drop is static only, fed at the block's 12 M9 pin shapes per net. Dynamic drop was not analysed.
- 1,169 of the 35,937 compare points of the RTL-to-layout check rest on 64 random runs of 20,000 cycles rather than
  a proof. Almost all are product and sum registers (the fitter's and the lanes' products, the group sums, conv1's
  filter products, the validator's group registers and the restorer's split products).
- The equivalence and RTL-to-layout checks compare with ``scan_en`` at 0 and leave ``scan_out`` out, so the scan
  path rests on the chain trace and the scan shift simulation.
- The equivalence tool proves the cloned netlist only after each register copy is folded onto its original. The
  folding rests on a script's check that every copy shares its original's clock, data and scan enable (Register
  cloning, Equivalence after cloning).
- Glitch power is left out of the power figures.

The hand-off SDCs take ``L`` from the flow's extraction, within 0.5 ps of the sign-off's insertion, and the
models' ``scan_in`` and ``rst_n`` arcs read looser than the block's bounds (Timing models).

Rebuilding the views
--------------------

``make handoff`` runs the flow and ECO 2 to the GDS if needed, and writes release 2.1's views into
``build/handoff``. ``make handoff-2.0`` writes release 2.0's into ``build/handoff_2_0``, and ``make views
views-2.0`` copies the abstract, the models and the spare list into ``views`` and ``views/2.0``. It then writes the abstract, the netlist and the two timing
models in layout sessions of their own, measures the mean clock arrival of each mode on the extracted layout, writes
the four SDCs from the project's SDCs with those arrivals, and copies the GDS and the SPEF. On the finished layout it
takes about 25 seconds. Each view is redone only when the content of its inputs changes.

``make check-views`` reads every view once in the open timer or layout reader, with no warning allowed: the abstract
alone, and each timing model and the netlist with its parasitics under each of the four SDCs, where every port must
be constrained. It also compares the pins of the abstract, the models and the GDS, and the models' port timing with
the netlist's (Timing models). From release 2.1 it also requires ``scan_en``'s setup and hold arcs to ``clk`` and
``hclk`` in both models and no ``assign`` statement in the netlist. ``make check-views-fails`` shows it rejecting an
abstract without a pin, a model with an arc from a missing pin, an SDC without a port delay, a shift SDC that holds
``scan_en`` at the port, a model without ``scan_en``'s hold arc and a netlist with an ``assign`` statement put back. On the
release 1.2 layout (``b3b3fde``) every timer and layout session of ``make check-views`` ended with ``VIEW PASS``, and
the pin, layout and port comparisons passed.
