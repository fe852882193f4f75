Speed grade 1.1 GHz
===================

Release 3.0 builds the layout at a 908 ps core clock, the 1.1 GHz grade (``doc/plan.rst``, Speed grade 1.1 GHz),
and signs the same layout off at 1.0 GHz too. Before the layout we synthesized and placed the folded RTL at 908 ps
with the flow's own settings (scan flops swapped in, clock gates, the SDC's 5% OCV derates and 30 ps of setup
uncertainty, ideal clocks) and counted the endpoints that miss at SS. The trial ran from commit ``823ccf0`` with
``make place BUILD=build/trial THREADS=8``, and the counts come from ``make census`` (``flow/census.tcl``,
``scripts/census.py``), which lists every endpoint under a margin at a placement checkpoint and sorts it by the unit
of its endpoint and by path class.

Census
------

Two checkpoints were counted. Global placement (``6_global_place``) is the RTL as synthesized and placed, before any
buffering, sizing or threshold swap. The placed checkpoint (``8_place``) is after the placement stage's repair.

.. list-table::
   :header-rows: 1

   * - path class
     - endpoints missing, global placement
     - worst slack, global placement
     - endpoints under 45 ps, placed
     - worst slack, placed
   * - MAC and accumulate (conv1's filters, the lanes' accumulators)
     - 6
     - -19.9 ps
     - 11
     - +32.9 ps
   * - fitter (multiply, carry-save tree)
     - 7
     - -10.0 ps
     - 80
     - +27.3 ps
   * - reduction and requantization
     - 3
     - -4.5 ps
     - 6
     - +38.3 ps
   * - broadcast and weight word
     - 0
     -
     - 43
     - +28.1 ps
   * - validator (group sums)
     - 0
     -
     - 5
     - +36.9 ps
   * - baseline restorer
     - 0
     -
     - 4
     - +34.2 ps
   * - SRAM reads, SRAM inputs, ports, crossings
     - 0
     -
     - 0
     -
   * - all
     - 16
     - -19.9 ps
     - 149
     - +27.3 ps

By unit, the 16 misses at global placement end in ``u_conv_front`` (5, worst -19.9 ps), ``u_engine`` (4, -12.8 ps)
and ``u_fitter`` (7, -10.0 ps). Their worst paths start at single control registers with a large fan-out
(``u_conv_front.product_first_q``, ``u_engine.acc_first``) or at the fitter's operand registers::

    u_conv_front.product_first_q$_DFF_P_/QN -> u_conv_front.g_filter[6].acc_q[18]$_DFF_P_/D   -19.9
    u_engine.acc_first$_DFF_P_/QN -> u_engine.g_lane_group[0].u_lane[2].u_mac.acc[31]$_DFF_P_/D   -12.8
    u_fitter.operand_b_q[162]$_DFFE_PP_/QN -> u_fitter.product_q[353]$_DFF_P_/D   -10.0

The placement stage's repair buffers those fan-outs and sizes the rest. After it no endpoint misses, the worst slack
is +27.3 ps (3.0% of the period), and 149 endpoints lie within 45 ps (5% of the period), 80 of them in the fitter's
multiply. The threshold mix went from 9.6% SLVT at 1.0 GHz (release 2.0's placement) to 15.0%, under the 28% cap.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 1,000 ps
     - trial, 908 ps
   * - cells after synthesis
     - 66,245
     - 67,585
   * - cells placed
     - 70,021
     - 71,548
   * - worst slack, placed, SS
     - +30.9 ps
     - +27.3 ps
   * - worst slack after the clock tree, SS
     - 
     - +24.0 ps
   * - SLVT share, placed
     - 9.6%
     - 15.0%
   * - design area with the macros, placed
     - 15,726 um2
     - 15,882 um2

RTL changes
-----------

None was needed for timing. The placed timing was within 5% of the period at the first trial, and no path class
misses after repair, so no stage was added and the latency budget is unchanged, with its spare cycle
(``doc/plan.rst``, Speed grade 1.1 GHz). The misses before repair are fan-out, which the flow's buffering and the
cloning stage take, not logic depth. The plan's attempts rule (three well-founded attempts before the grade is
declared missed) was therefore not invoked.

The trial's first global route did overflow at seed 1 (6 tracks), in the fitter's carry-save tree north of the
template store. That is a routing margin, not a timing, problem, and its fix is recorded in ``runs/congestion.rst``
(Release 3.0).

Strip derivative at 1,000 ps (release 3.1)
------------------------------------------

The strip's trial took release 3.0's RTL unchanged through synthesis and placement at 1,000 ps in the plan's outline
(336.42 x 88.02 um core, doc/plan.rst, Strip derivative), with scan flops, clock gates, OCV derates and uncertainty
in, from the settings of commit ``0601858`` (``make PART=strip place``, then ``make PART=strip census`` at the
global placement and placement checkpoints). Synthesis at 1,000 ps gave 66,152 cells against 67,585 at 908 ps.

Before repair 44 endpoints missed at SS, worst -166.9 ps. That is far more than release 3.0's trial at 908 ps
(16 misses, worst -19.9 ps), because the lane array is now about 145 um long, and the activation broadcast and the
weight word cross it from the engine's sequencer beside the weight banks:

.. list-table::
   :header-rows: 1

   * - path class
     - misses
     - worst
     - worst path
   * - broadcast and weight word
     - 19
     - -166.9 ps
     - ``u_engine.act_broadcast[29]`` to lane 16's product register in group 4
   * - fitter
     - 15
     - -29.1 ps
     - ``u_fitter.rebuild_shift_q[3]`` to ``u_fitter.operand_a_q[64]``
   * - MAC and accumulate
     - 5
     - -14.5 ps
     - ``u_conv_front.product_first_q`` to conv1's accumulators
   * - reduction and requantization
     - 4
     - -11.0 ps
     - ``u_engine.sum_four`` to ``u_engine.group_sum[191]``
   * - validator
     - 1
     - -2.6 ps
     - ``u_validator.diff_q[227]`` to ``u_validator.group_q[59]``

By unit, 23 of them ended in ``u_engine``, 15 in ``u_fitter``, 5 in ``u_conv_front`` and 1 in ``u_validator``. The
placement stage's repair closed every one of them by sizing and threshold swaps (8,525 cells resized, 53 pin
swaps, no buffer added): after repair no endpoint missed, and the worst slack was +30.3 ps at SS (3.0% of the
period). The SLVT share of the placed standard cells is 13.2% (release 3.0's placement: 14.5%), under the 28% cap.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0 trial, 908 ps
     - strip trial, 1,000 ps
   * - cells after synthesis
     - 67,585
     - 66,152
   * - standard cells placed
     - 71,548
     - 72,016
   * - misses before repair, worst
     - 16, -19.9 ps
     - 44, -166.9 ps
   * - worst slack, placed, SS
     - +27.3 ps
     - +30.3 ps
   * - SLVT share, placed
     - 15.0%
     - 13.2%
   * - design area with the macros, placed
     - 15,882 um2
     - 15,889 um2

No path needed an RTL change, so the strip is laid out from release 3.0's RTL as the sign-off requires. The
broadcast is the class to watch: its misses before repair are wire, not logic depth, and the clone stage splits
the high-fanout registers from the strip's own placed timing (``runs/clone.rst``). The trial's first global route
overflowed by 6 tracks, which ``runs/congestion.rst`` (Strip derivative) takes up.
