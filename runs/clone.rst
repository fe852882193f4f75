Register cloning
================

The stage ``9_clone`` (``flow/clone.tcl``) clones high-fanout registers from placed timing. It takes the placed
database, finds the registers that start a clk path within 100 ps of failing and reach more than 64 loads through
their buffer trees, removes each buffer tree, splits the loads by location into groups of at most 256, places a
copy at each group's centroid and lets repair rebuffer the smaller trees. Each copy is put into the scan chain right
after its original, so the chains stay whole and only grow. The figures below come from the run of commit
``5b52a11`` plus this stage, with the outline frozen at 248.4 x 124.2 um.

Before and after
----------------

Slack is at SS with ideal clocks and placement parasitics, for the worst path from and to each register.

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - copies
     - slack from, before
     - after
     - slack to, before
     - after
   * - ``u_engine.acc_first``
     - 1,600
     - 7
     - 25.3 ps
     - 49.5 ps
     - 655.6 ps
     - 539.7 ps
   * - ``u_conv_front.product_first_q``
     - 297
     - 2
     - 32.8 ps
     - 31.3 ps
     - 769.8 ps
     - 749.8 ps
   * - ``u_engine.sum_four``
     - 504
     - 2
     - 32.0 ps
     - 48.3 ps
     - 633.7 ps
     - 580.2 ps
   * - ``u_engine.sum_layer[4]``
     - 512
     - 2
     - 45.1 ps
     - 48.4 ps
     - 683.7 ps
     - 596.2 ps
   * - ``u_fitter.rebuild_shift_q[2]``
     - 513
     - 3
     - 51.7 ps
     - 64.4 ps
     - 621.3 ps
     - 595.2 ps
   * - ``u_fitter.rebuild_shift_q[3]``
     - 568
     - 3
     - 55.6 ps
     - 53.2 ps
     - 628.0 ps
     - 619.3 ps
   * - ``u_fitter.rebuild_shift_q[4]``
     - 572
     - 3
     - 54.7 ps
     - 52.0 ps
     - 628.3 ps
     - 617.8 ps
   * - ``u_fitter.step_q[6]``
     - 197
     - 2
     - 59.3 ps
     - 45.3 ps
     - 502.6 ps
     - 475.0 ps
   * - ``u_engine.seed_layer[0]``
     - 158
     - 2
     - 91.3 ps
     - 88.0 ps
     - 619.5 ps
     - 623.8 ps

The placed worst setup slack went from +25.4 ps to +31.3 ps (TNS 0 before and after). The worst path before was
the one the plan expected, ``acc_first`` through five repair buffers into a lane accumulator::

    Startpoint: u_engine.acc_first$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_engine.u_lane[11].u_mac.acc[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
              25.35   slack (MET)

After cloning, the same endpoint has +32.8 ps. A few registers lose some slack from their own launch, because
repair rebuilds their smaller trees with smaller buffers, but every one of them stays above the block's worst path.

What failed on the way
----------------------

The first cloned pass also cloned the requantization shift ``u_engine.requant_shift[3]`` and ``[4]`` (782 and 619
loads). On that layout the sign-off's ``rtl`` check failed::

    FAIL  rtl          6 of 7 items passed, 970 s
            fail random: 8 differences from the RTL in 64 random runs of 20000 cycles: u_engine.act_broadcast[16]
            in cycle 0, u_engine.act_broadcast[17] in cycle 0, ...

The broadcast registers take the requantized result through the shift, and the random runs started the shift's
copies from other states than the original, so they differed in cycle 0 only. The ``equiv`` check of the same
netlist against the synthesized one passed. We keep the shift single, which costs nothing at the routed layout
(+23.0 ps extracted setup).

Equivalence
-----------

The equivalence tool proves the placed netlist before cloning equal to the RTL (``make equivalence``, about 30 s,
run in CI). On the netlist of the first cloned pass it ended INCONCLUSIVE after its search budget: it paired none of
the copies with their originals and left 3,102 compare points unproved. The cloned layout's equivalence therefore rests on the sign-off's
``equiv`` check (final netlist against synthesis, which handles cloned registers) and its ``rtl`` check (against
the RTL), both on the routed layout. No proof by the equivalence tool of the cloned netlist exists yet.
