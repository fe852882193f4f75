First whole sign-off
====================

The first whole ``signoff run signoff/gigha_pur.toml`` ran on the routed layout of commit ``5b52a11``, built by
``make gds`` from the placement checkpoint (no register cloning yet). It took 19 minutes on the 15-core machine.
Every check passed or had nothing to judge, except ``record``, which fails until a run with ``--record`` has
written ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 538 s
    PASS  clocks       16 of 16 items passed, 1068 s
    PASS  electrical   13 of 13 items passed, 532 s
    PASS  drc          3 of 3 items passed, 969 s
    PASS  lvs          7 of 7 items passed, 504 s
    PASS  ir           2 of 2 items passed, 1151 s
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed, 271 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gigha_pur: run once with --record, and commit it
    SIGNOFF FAIL gigha_pur (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +27.0 / +301.0 / +353.9 ps
   * - hold slack, func, FF / TT / SS
     - +9.0 / +15.4 / +24.2 ps
   * - clk insertion at SS, skew
     - 260 ps, 19 ps
   * - port register skew from the mean
     - 5.0 ps
   * - clock pin slew at TT
     - 24.3 ps
   * - static IR drop
     - 0.73% (5.1 mV)
   * - power in the workload at TT
     - 38.0 mW, of which 25.9 mW in the SRAM macros
   * - router violations, DRC violations
     - 0, 0 (50,839 markers in the 13 rules that stock blocks also break)
   * - die, core
     - 252.72 x 128.52 um, 248.4 x 124.2 um
   * - utilization, placed cells
     - 53.6%, 77,798
   * - line and branch coverage
     - 99.8%, 99.1%
   * - mutants caught
     - 93.3% over all modules, 90.0% in control logic

What the run left out
---------------------

- The SRAM macros have typical timing views only, so paths through them, their power and the IR drop are
  estimates (the sign-off applies 10% derate on them).
- The DRC deck ran on 68 of the die's 338 windows, and the macros are black boxes taken as their LEF pins, in DRC
  and in LVS. ASAP7 has no LVS deck, so LVS traced metal and vias to the cells' pins without device extraction.
- IR drop is static, with the supplies ideal at the block's 12 pin shapes on M9 per net. The chip's share of the
  2% budget is not known here.
- The equivalence of the routed netlist rests partly on random simulation: 1,165 of 35,844 compare points of the
  ``rtl`` check (the restorer's split gain product) were not proved formally.
