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
