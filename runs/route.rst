First route
===========

The first full pass after placement took ``8_place`` of commit ``fb0e9fc`` through the clock tree, hold repair,
global and detailed routing and fill to a GDS (``make gds``). On 4 threads, with 8 for the detailed router, the
clock tree stage took 38 s, routing 33 s and the GDS merge 53 s. The register cloning stage was not ready, so the
tree started from the placement checkpoint (``PLACED`` in the Makefile).

.. image:: routed.png

Figures by stage
----------------

Setup is at SS and hold is the worse of SS and FF. Up to global routing the wires are estimates. The last two
columns come from extracted wires, the flow's own and then the sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - global route
     - repaired on global routes
     - extracted
     - sign-off
   * - worst setup slack
     - +25.4 ps
     - +18.0 ps
     - +14.0 ps
     - +14.0 ps
     - +20.3 ps
     - +27.0 ps
   * - total negative slack
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - worst hold slack
     -
     - +10.0 ps
     - -2.1 ps
     - +10.0 ps
     - +9.9 ps
     - +9.0 ps
   * - global route overflow
     -
     -
     - 94 tracks
     - 86 tracks
     -
     -
   * - router violations
     -
     -
     -
     -
     - 0
     -
   * - cell area with macros
     - 15,840 um2
     - 16,423 um2
     - 16,423 um2
     - 16,538 um2
     - 16,538 um2
     -
   * - utilization
     - 51.3%
     - 53.2%
     - 53.2%
     - 53.6%
     - 53.6%
     -

The core holds 81,476 cells besides the fill (SLVT 10.7% of the standard cells). The clock trees took 610
buffers and hold repair 6,629, 5,375 of them in the clock tree stage. Most hold buffers sit on the SRAM inputs,
which need 50 ps of hold, and on the scan paths from QN to SI, which have no logic between registers.

Clock tree
----------

We built both trees with BUFx12 at a 30 ps skew bound and estimated clock wires as M5. The tree builder places
its root at the middle of the sinks and leaves the port to drive the trunk, so a root buffer now stands just inside
the clk port at the middle of the south edge, marked dont_touch. Without the mark the builder resized it to SLVT,
copied it and moved it to the middle. It still adds a buffer of its own at the port, which puts two buffers in
series there and costs about 25 ps of insertion and 2.5 ps of setup at the tree stage. Building from the root's
net alone (``-clk_nets``) left the gated branches without trees, with 555 ps of skew, and was dropped.

The SRAM clock pins are taken off the net for the build. Hung straight onto the leaf net of the nearest register,
they were clocked about 20 ps after the registers' mean and hold repair took 5,751 buffers in that stage. Each SRAM
now gets a leaf buffer of its own, fed from the branch above that leaf, which brought them to 8 to 17 ps after the
mean and the hold buffers of that stage to 5,398 (both counts before the root buffer was added).

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (SS)
     - skew at registers (sign-off)
     - port registers off the mean
     - allowed
   * - clk
     - 260 ps
     - 19.0 ps
     - 3.8 ps (143 registers)
     - 50 ps
   * - hclk
     - 67 ps
     -
     - 0.8 ps (84 registers)
     - 125 ps

.. image:: clock_tree.png

Routing
-------

Global routing on M2 to M7 with a 0.25 capacity adjustment went from 39,516 overflowed tracks on the first routes
to 94 on 91 gcell edges, all with free tracks left. The overflow sits at the east pin edges of the weight banks
(x 50 to 100 um) and beside the template store::

    [INFO GRT-9011] Tightest area (76.4, 78.7) (78.7, 80.9) um: 104% of what detailed routing can fill;
    0.1% of the die is above 100%.

The detailed router cleared its 7,568 first violations in six iterations and ended with none. The kit's LEF has no
antenna rules, so antenna repair found nothing. Fill uses plain fillers of both flavours, 466,574 of them, since
decap cells put in after routing can break spacing to the wires.

Worst paths
-----------

The worst setup path is the fitter's multiply, from ``u_fitter.operand_b_q[146]`` to ``u_fitter.product_q[323]``
(+27.0 ps at sign-off), behind the fitter's clock gate. Its data path runs through a chain of FAx1 full adders of
about 350 ps. The worst hold is a scan path at FF, ``u_engine.c1_weight[90]`` QN to
``u_conv_front.tail_weight_q[50]`` SI (+9.0 ps). The event outputs keep 242 ps of setup and the AHB-Lite ports
more than 1 ns.

Sign-off
--------

``slack``, ``electrical`` and ``clocks`` passed on the final DEF (13 minutes). ``placement``, ``grid``,
``routing`` and ``constrained`` passed on the previous layout of this pass, which differed only in the clock root.
On the routed netlist ``final.v`` all 16 scan chains shift correctly and the four-state run passes.

Failed or not checked
---------------------

- The first route stopped at fill (``DPL-0050``, no filler for the SLVT rows), since only LVT fillers were named.
- The flow's extracted timing equalled its global route estimate until the SPEF was written and read back for
  each corner.
- After the tree, the timer lists the unread input ``ahb_htrans[0]`` as an unconstrained endpoint once the port
  delays carry a reference pin. The flow's check lets an input that drives nothing through, and the sign-off's
  ``constrained`` passed.
- No picture of the congestion map: the viewer's marker calls failed from Tcl, so the overflow is judged from the
  router's report above.
- Not run here: DRC, LVS, IR drop, power, equivalence of the routed netlist and the rest of the sign-off.
- The hold margin of 10 ps ends about 9 ps over zero at sign-off. A smaller margin would save some of the 6,629
  hold buffers, but has not been tried.
