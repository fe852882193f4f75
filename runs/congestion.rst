Global routing congestion
=========================

The routed layout of commit ``fd84cf9`` passed the whole sign-off, but its global route left 86 tracks of overflow,
and 80 after repair, which the detailed router then cleared. We now start detailed routing only from a global
route with no overflow (``ROUTE_OVERFLOW_LIMIT`` = 0), and this record gives where the overflow lay, why, and what
removed it. Every run below went from the same synthesized netlist through ``make route`` on 4 threads.

Where it lay
------------

``make congestion-map`` draws the overflowed gcells of the route stage's first global route over the die and the
macros (``scripts/congestion_map.py``, from the router's congestion report). Red marks horizontal overflow and green
vertical. On ``fd84cf9``, 70 of the 76 gcells lay in a column 0.6 um wide just inside the east pin edges of the two
weight banks, the rest at their facing corners and beside the template store:

.. image:: congestion_before.png

The report gives a capacity of 6 to 8 horizontal tracks in those gcells::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (74.6700, 17.6700) - (75.2400, 18.2400) on Layer -

The bank's LEF obstructs M1 to M4 over the whole macro, so M6 is the only horizontal layer above it, and the
uniform adjustment of 0.25 left 6 of its 8.9 tracks a gcell. The nets in those gcells were not the banks' own pins,
which lie in the next gcell east. They crossed the banks. The band west of them held 13,500 cells, among them 780
lane accumulator bits and about 1,200 more engine registers (group sums, lane seeds, biases and weight registers), so
the weight word and the activations crossed the banks to reach them. The M6 overflow was 62 of the 86 tracks.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - run
     - floorplan
     - adjustment
     - overflow, first global route
     - overflow after repair
   * - ``fd84cf9``
     - banks 40 um from the west edge
     - 0.25 on M2 to M7
     - 86 (M6 62, M3 12)
     - 80
   * - 1
     - the same
     - by layer
     - 2 (M4 1, M6 1)
     - not reached
   * - 2
     - the same, and the placer given the same adjustments
     - by layer
     - 22 (M2 12, M4 8)
     - not reached
   * - 3
     - banks 40 um from the west edge, soft blockage between them
     - by layer
     - 0
     - 6
   * - 4
     - banks flush with the west edge
     - by layer
     - 5 (M3 3)
     - not reached
   * - 5
     - banks flush with the west edge, soft blockage between them
     - by layer
     - 0
     - 0

The adjustment by layer is 0.35 on M2, 0.30 on M3, 0.25 on M4, 0.15 on M5 and 0.10 on M6 and M7. M2 and M3 carry the
cells' pin access and the M1 and M2 rails, so they keep the most in reserve. M6 and M7 have wide tracks and no pin
access, and M6 is the only horizontal layer over the SRAMs, so they keep the least. Run 1 shows that this removed
the column along the pin edges, but two gcells stayed over, one at the top corner of the south bank and one in
the channel between the banks. Giving the placer's routability estimate the same adjustments (run 2) spread the
cells less evenly and made it worse, so the placer keeps its own estimate.

With the banks flush with the west edge (run 4), no row is left west of them and nothing crosses them. The lane
array then lies wholly east of the banks, which is also the direction of the weight word. The five gcells left lay
at the east mouth of the channel between the banks, where the placer had packed 1,700 cells (the core register
file, read registers and hold buffers) and their wires met the read windows' fan-out:

.. image:: congestion_flush.png

A soft placement blockage over the channel (run 5) keeps global placement out of it, while repair and legalization
may still put buffers there. The sample bus crosses it from the west pins, and the cells that it held went east of
the mouth. Global routing then had no overflow before and after repair, and detailed routing ended with no
violation. The same blockage with the banks 40 um from the edge (run 3) started clean but
overflowed by 6 tracks once repair had added its buffers, because the band west of the banks still sent its wires
across them.

Run 5 is the flow now (``flow/macros.tcl``, ``ROUTING_ADJUSTMENT`` in the Makefile). The floorplan in
``doc/plan.rst`` describes it. The final layout, which adds the cloning stage's repair margin (``runs/clone.rst``),
also had no overflow before and after repair, and no router violation.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fd84cf9``
     - run 5
   * - overflow, first global route
     - 86 tracks
     - 0
   * - overflow before detailed routing
     - 80 tracks
     - 0
   * - usage of M6, first global route
     - 33.6%
     - 22.7%
   * - router violations after detailed routing
     - 0
     - 0
   * - routed wire length
     - 567,394 um
     - 545,440 um
   * - worst setup slack after placement, SS
     - +25.4 ps
     - +33.9 ps
   * - worst setup slack on extracted wires, SS
     - +23.0 ps
     - +18.5 ps
   * - worst hold slack on extracted wires, FF
     - +7.1 ps
     - +7.9 ps
   * - cell area with macros, routed
     - 16,529 um2
     - 16,416 um2

Not checked
-----------

- The router writes no congestion report when nothing overflows, so run 5 has no map. The route stage now
  deletes the reports of an earlier run before it routes.
- The runs were judged at global routing. Only run 5 went through detailed routing and sign-off.

Release 2.0: the template store's wall
--------------------------------------

Release 1.2 overflowed by 1 to 2 tracks north-west of the template store at a placement density of 0.64 and at
some seeds at 0.62 (``runs/power.rst``, Routing). The even history bank and the template store stand one above the
other as a wall 16.7 um wide and 67.6 um high, over which M6 is the only horizontal layer. The wall's west face is
where wires rise to M6 to cross it, and the template store's 64 read words to the register block
(``u_fitter.tp_rdata``, placed at x 56 to 130 um) leave its east pin edge and go round its north-west corner.

On release 2.0's flow with the macros placed as in release 1.2, the first global route had no overflow and the one
after repair overflowed by one track at that face, beside the top of the even history bank
(``runs/congestion_2_0_wall.png``)::

    violation type: Horizontal congestion
        comment: capacity:8 usage:9 congestion:1
        bbox = (190.3800, 38.7600) - (190.9500, 39.3300) on Layer -

The fix gives the wall's west face a halo of 6 um instead of 2 um on both macros (``WALL_HALO``), so that no cell
stands where the wires rise. The other floorplans that were tried did worse at one seed or another: a 12 um routing
gap with a soft blockage between the bank and the store, the store at the north edge, the store facing west, and a
soft blockage at its north-west corner. The runs below went from the same netlist through the route stage on 4
threads, with the flow's other settings. Overflow is given in tracks for the first global route and the one after
repair. The earlier variants ran before the spare cells and the setup margin were in the flow.

.. list-table::
   :header-rows: 1

   * - floorplan
     - 0.62, seed 1
     - 0.64
     - seed 2
     - seed 3
     - seed 4
     - seed 5
   * - release 1.2's macros, before spares
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
     -
   * - release 1.2's macros, release 2.0's flow
     - 0 / 1
     -
     -
     -
     -
     -
   * - wall halo 6 um, release 2.0's flow (tree sized by load)
     - 0 / 0
     - 0 / 0
     - 9 (first route)
     - 1 (first route)
     - 1 (first route)
     - 0 / 0
   * - wall halo 6 um, the tree of BUFx12 alone, setup margin 15 ps
     - 0 / 0
     - 0 / 0
     - 6 (first route)
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - 12 um gap, soft blockage, before spares
     -
     - 0 / 0
     - 6
     - 1
     -
     -
   * - store at the north edge, before spares
     -
     - 1
     - 0 / 0
     - 0 / 0
     -
     -
   * - soft blockage at the store's corner, before spares
     -
     - 0 / 0
     - 5
     - 0 / 0
     -
     -
   * - store facing west
     - 0 / 0
     -
     - 15
     -
     -
     -

Release 2.0 meets the margin at its own settings, at a density of 0.64 and at seed 5, and misses it at seeds 2, 3
and 4, each in its first global route. That stays open. None of the misses of release 2.0's own flow lies beside
the template store. Seed 2's map (``runs/congestion_2_0_seed2.png``) shows gcells at x 85 to 98 um, y 67 to 72 um,
on and beside an M7 strap pair, and seeds 3 and 4 left one gcell each, at x 43 um, y 67 um (east of the mouth of
the channel between the weight banks) and at x 93 um, y 76 um. The nets at x 85 um are mostly the template store's
read words on their way west to the register block: the 64-bit word ``u_fitter.tp_rdata`` crosses the die from the
store. A register stage beside the store for those words, or a placement that keeps ``tp_rdata`` beside it, would
shorten it. Neither was tried, because the first changes the RTL and the second the read word's timing across the
die. The tree with BUFx12 alone routed seeds 3 and 4 without overflow, so the sizing by load, which the power goal
needs (Gigha-PUR channel specification, Clock skew), costs part of the margin.

The router writes no congestion report when nothing overflows, so only runs that overflowed have maps. The maps
committed are release 2.0's flow with release 1.2's halos (``runs/congestion_2_0_wall.png``) and at seed 2
(``runs/congestion_2_0_seed2.png``).

Release 3.0: the fitter's carry-save tree
-----------------------------------------

At the 1.1 GHz grade's 908 ps the trial layout (``runs/speed_grade.rst``) overflowed in its first global route at
seed 1 by 6 tracks and at seed 3 by 3, and was clear at seeds 2 and 4 and at a density of 0.64. Every overflowed gcell
lay north of the template store, at x 184 to 202 um and y 86 to 96 um (``runs/congestion_3_0_trial_seed1.png``,
``runs/congestion_3_0_trial_seed3.png``), and its nets were the fitter's product registers and the full adders of
the carry-save tree that sums them::

    - _008291_ ( _105070_ C1 ) ( _087348_ CI ) ( u_fitter.product_q\[40\]$_DFF_P_ QN ) ...
    violation type: Horizontal congestion
        comment: capacity:19 usage:20 congestion:1
        bbox = (201.7800, 86.6400) - (202.3500, 87.2100) on Layer -

The tree takes 528 product bits into 72 in one cycle, so its wires outnumber what its cells' area brings. At 908 ps
repair sizes it up further, and the placer packed it to the target density like any other logic. The template
store's read word, which release 2.0's seed 2 showed, no longer appeared.

The fix gives the tree's cells room of their own: every cell between ``u_fitter.product_q`` and the next registers
gets one empty site on each side in global placement and legalization (``PADDED_CONES``, ``CONE_PADDING``, the
procedure ``pad_cones`` in ``flow/common.tcl``), about 7,200 cells. With that, seed 3's single gcell moved to conv1's
weight registers and products (x 93 um), so conv1's cone after ``u_conv_front.weight_q`` is padded too (8,400 cells
in all). The last one-track residues then lay at random spots (the wall of the template store, the weight banks'
read words), and the target density went from 0.62 to 0.58, which spreads the placement over the 49% of the core
that the cells leave free. Padding the product registers themselves as well made the fitter worse again, and
two sites of padding left seed 3 over. The runs went from the same netlist (commit ``823ccf0`` and later, the same
RTL) through the route stage on 2 or 3 threads. Overflow is given in tracks for the first global route and the one
after repair; "-" is a run not made.

.. list-table::
   :header-rows: 1

   * - variant
     - seed 1
     - seed 2
     - seed 3
     - seed 4
     - density 0.64
   * - trial, release 2.0's settings at 908 ps
     - 6
     - 0 / 0
     - 3
     - 0 / 0
     - 0 / 0
   * - fitter cone padded, 1 site
     - 0 / 0
     - -
     - 1 (conv1)
     - -
     - -
   * - fitter and conv1 cones padded, 1 site
     - 0 / 0
     - 1 (conv1)
     - 1 (weight banks)
     - 0 / 0
     - 0 / 0
   * - the same, the cones' registers padded too
     - 1 (fitter)
     - 1 (fitter)
     - 1 (engine)
     - -
     - -
   * - the same cones, 2 sites
     - -
     - 0 / 0
     - 0 / 1 (weight banks)
     - -
     - -
   * - the same cones, 1 site, density 0.58 (the flow now)
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 1 (the wall)
     - 0 / 0 (at 0.64)

The flow now clears the first global route at seeds 1 to 4 and at density 0.64, and the route after repair at
seed 1 (the flow's), at seeds 2 and 3 and at 0.64. At seed 4 the route after repair overflows by one track at
x 190 um, y 39 um, on the west face of the wall that the even history bank and the template store make, where
release 2.0's first runs overflowed too. That residue stays open. Lower density cost timing at some seeds: after the
clock tree the worst setup slack read +13.6 ps at seed 1 and +20.7 to +23.9 ps at seeds 2 to 4, against +24.0 ps
for the trial.

Strip derivative (release 3.1)
------------------------------

The strip's first layout, from the plan's settings (weight banks at the west end, the history banks with a 26 um
fitter gap and the template store over it, commit ``0601858`` and before), left 6 tracks of horizontal overflow in
its first global route at seed 1, beside the template store and at the odd history bank's pin edge. Seed 2 was
clear, and seed 3 stopped earlier, in the clone stage, because repair had put a clock inverter (CKINVDCx20) on a
scan hop that the chain check did not pass through (fixed in commit ``7080b1b``).

The cause is the strip's shape. Against release 3.0's layout the horizontal layers carry 35% more demand (M2, M4
and M6 together 657,000 against 485,000 gcell tracks, M4 at 41.8% and M6 at 37.8% of their capacity), while the
vertical layers carry the same. The nets whose pins span 50 to 100 um along the strip went from 34,000 um of
horizontal extent in release 3.0 to 115,000 um. Over a macro only M6 is horizontal, so every overflow lay at a
macro's edge or over it, where the gcells have a third of their tracks::

    violation type: Horizontal congestion
        comment: capacity:7 usage:8 congestion:1
        bbox = (285.5700, 40.4700) - (286.1400, 41.0400) on Layer -

The placement of units showed where the length came from: the weight banks at the west end put the register
file's staging and the weight word's first register 250 um from the fabric pins and 100 um from the middle of the
lane array, and the fitter stood on both sides of the history banks.

The runs below went from the same netlist through the route stage on 2 to 4 threads. Overflow is given in tracks
for the first global route, and for the one after repair where the run got there. Runs from V1 on have the tree's
root at the east ``clk`` port (commit ``0601858``). "Tree" is a run that the tree stage stopped because an SRAM's
clock offset left its window, which led to ``SRAM_CLOCK_OFFSET_AIM`` (a tap climbs the tree until its SRAM leads the
registers by 65 ps at SS and 32 ps at FF on placement estimates).

.. list-table::
   :header-rows: 1

   * - run
     - change against the plan's layout
     - seed 1
   * - plan
     - as planned
     - 6
   * - A
     - template store on the north edge of the east band
     - 46
   * - B
     - template store on the north edge west of the even bank, facing east
     - 10
   * - E
     - template store over the gap, facing east
     - 21
   * - G
     - both weight banks on the south edge, facing each other
     - tree (offsets 9 to 32 ps at SS)
   * - I
     - fitter gap 30 um, template store centred over it
     - 3
   * - V1
     - I, and the fitter's operand cones padded
     - 5
   * - V2
     - I, core 345.06 um wide (52.5%)
     - 7
   * - V3
     - I, detection band 10 um further east
     - 12
   * - V5
     - I, and placement counts the capacity that the router holds back
     - 3, with the offset aim 1
   * - V7
     - plan, and placement counts the router's capacity
     - tree, with the offset aim 6
   * - V8
     - V5, template store's pin halo 6 um
     - 4
   * - V9
     - V5, every other M6 strap (8.64 um pitch)
     - 2 (seed 2: 1)
   * - S2
     - V9, history banks' pin halos 4 um, template store's 6 um
     - 3
   * - S3
     - V9, with less capacity held back on M2 and M4 (0.30 and 0.20), a probe only
     - 2
   * - S4
     - V9, weight banks at x 100 and 163.25 um, with S2's halos
     - 1
   * - S1
     - V9, weight banks at x 120 and 183.25 um, in the middle of the lane array
     - 0 / 0

S1 is the fix. With the weight banks in the middle of the lane array, the lanes stand on both sides of them, the
weight word's longest hop halves, and the register file's staging sits 120 um nearer the fabric pins. The share of
the die over 100% of what the detailed router can fill went from 4 to 6% to 1.5 to 1.8%, and S1 was clear at seeds
1 to 4. At a placement density of 0.64 it left 2 tracks at the odd history bank, at its pin edge and at its
north-east corner beside the east band, where the clock, reset and scan pins' wires pass. Moving the detection band
4 um west (W2: history banks at 233.0 and 279.72 um, template store at 256.36 um, an east band of 40 um) cleared it,
while 4 um pin halos on the history banks (W1: 4 tracks, W3 with both: 1) did not.

Two changes to the tree stage came after W2, because the strip's ``scan_en`` tree kept placement's repeaters under it
(``make scan-enable-depth``): a trunk of buffers from the port's buffer on the east edge to the tree's root, and
placement's inverters taken off ``scan_en`` as well as its buffers (commits ``ed94ae6`` and later). They change the
tree stage and therefore every route after it, so the margin was measured again on the final settings
(``flow/strip.mk``), from the same netlist, on 3 threads:

.. list-table::
   :header-rows: 1

   * - run
     - first global route
     - after repair
     - setup on the route stage's extraction
     - DRC after detailed routing
   * - seed 1
     - 0
     - 1 (the even history bank's back edge, a gcell with 8 tracks)
     - (stopped)
     - 
   * - seed 2, the flow's seed
     - 0
     - 0
     - +20.7 ps
     - 0
   * - seed 3
     - 0
     - 0
     - +23.2 ps
     - 0
   * - seed 4
     - 0
     - 0
     - +20.9 ps
     - 0
   * - seed 1, placement density 0.64
     - 0
     - 0
     - +21.2 ps
     - 0

The first global route is clear at seeds 1 to 4 and at a density of 0.64. At seed 1 the route after repair left one
track in a gcell that the even bank's back edge cuts to 8 tracks. The flow takes the lowest seed whose route after
repair is clear, seed 2, whose routed layout (DEF md5 ``72c0a2a6``) has no overflow in either global route and no
DRC violation after detailed routing. Its tightest spot is at the odd bank's pin edge, 121% of what the detailed
router can fill in one 2.3 um area, with 2.0% of the die over 100%, against 4 to 6% on the plan's first layout.
