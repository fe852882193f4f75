Flow timing against sign-off
============================

Every layout stage reads ``constraints/gigha_pur_func.sdc`` into its own session, and with it the 5% early and
late derates on cells and nets and the 10% on the SRAM macros, whose views are typical only. The README of commit
``fd84cf9`` stated that the layout tool's sessions gave the same slack with and without these derates. We checked
this on one path of each kind, and the statement was wrong: the sessions apply the derates, in the reports and in
repair, which works from the same timer.

Derates in the layout tool
--------------------------

``make derate-probe`` (``flow/derate_probe.tcl``) loads the routed layout with its extracted parasitics at both
corners, reports the worst setup path at SS, the worst hold path at FF and an SRAM read, then takes the derates
off with ``unset_timing_derate`` and reports the same paths again. On the final layout (the cloning stage with its
repair margin, ``runs/clone.rst``)::

    derated  setup at SS, u_fitter.operand_b_q[210]$_DFFE_PP_/QN to u_fitter.product_q[460]$_DFF_P_/D: 23.52 ps
    derated  hold at FF, u_engine.group_sum[43]$_DFF_P_/QN to u_engine.u_lane[21].u_mac.acc[12]$_DFF_P_/SI: 8.57 ps
    derated  SRAM clock to u_engine.u_wbank0.u_macro/rd_out[0] at SS: 239.80 ps
    plain    setup at SS, u_fitter.operand_b_q[210]$_DFFE_PP_/QN to u_fitter.product_q[460]$_DFF_P_/D: 75.59 ps
    plain    hold at FF, u_engine.group_sum[43]$_DFF_P_/QN to u_engine.u_lane[21].u_mac.acc[12]$_DFF_P_/SI: 16.80 ps
    plain    SRAM clock to u_engine.u_wbank0.u_macro/rd_out[0] at SS: 218.00 ps

The SRAM's clock-to-output is 218.0 ps in its view and 239.8 ps with the derate, which is exactly 10% more. The
setup path loses 52.1 ps to the derates, about 5% of its launch clock and data path plus the difference on the
capture clock. The same check by hand on the layout of ``fd84cf9`` gave +22.98 ps with the derates and +70.67 ps
without on its worst path, and +31.31 ps against +74.91 ps at placement. The layout of ``59e388d``, before the
cloning margin, gave +18.54 ps against +71.19 ps.

So no margin needs to stand in for the derates. Placement, the clock tree, and repair on global routes all repair
against the derated timing. Detailed routing repairs nothing, and its extracted figures below are a report only.
Hold is repaired with a margin of 10 ps at both corners (``HOLD_MARGIN``), because the SRAMs' 50 ps hold time at
every corner leaves little room.

Flow against sign-off
---------------------

The flow's figures are those of the route stage on extracted wires (``build/flow/reports/11_route_extracted.txt``),
and the sign-off's come from its whole run on the same DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - flow, ``fd84cf9``
     - sign-off, ``fd84cf9``
     - flow, ``59e388d``
     - sign-off, ``59e388d``
     - flow, final
     - sign-off, final
   * - setup slack at SS
     - +22.98 ps
     - +31.9 ps
     - +18.54 ps
     - +24.7 ps
     - +23.52 ps
     - +37.3 ps
   * - hold slack at SS
     - +12.34 ps
     - +14.0 ps
     - +24.61 ps
     - +24.7 ps
     - +25.49 ps
     - +25.2 ps
   * - hold slack at FF
     - +7.08 ps
     - +7.7 ps
     - +7.89 ps
     - +7.0 ps
     - +8.57 ps
     - +8.5 ps
   * - setup slack at FF
     - +334.39 ps
     - +350.5 ps
     - +348.74 ps
     - +367.3 ps
     - +349.78 ps
     - +369.5 ps

On the layout of ``59e388d`` both timers name ``u_fitter.operand_b_q[83]`` to ``u_fitter.product_q[192]`` among their worst
setup paths (+18.54 ps in the flow, +25.1 ps at sign-off). The clock arrivals agree within 1.1 ps, and the sign-off's
data path is 6.2 ps (0.7%) shorter, from its own extraction of the same wires. The flow therefore reads setup 6 to 14 ps
pessimistic and hold at FF within 1 ps either way, which the 10 ps hold margin covers.

The sign-off figures of ``59e388d`` come from a whole run on the working tree of the congestion fix
(``runs/congestion.rst``, run 5). That run passed every check but ``record``, which failed on the wire length: it
fell from 567,390 um to 545,440 um, 3.9% and over the 2% allowed, because the congestion fix shortened the wires.
The final figures come from ``signoff run signoff/gigha_pur.toml --record`` on the final layout, which passed every
check (SIGNOFF PASS) and wrote ``runs/signoff.csv``.
