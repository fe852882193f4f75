Whole sign-off
==============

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
   * - clk insertion at SS, skew at registers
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

What the run leaves out
-----------------------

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
