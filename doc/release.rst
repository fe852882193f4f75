Release 1.0
===========

Release 1.0 of ``gigha_pur`` is commit ``349073e``: one channel of the pile-up recovery pulse processor, hardened
flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), with a fixed latency of 352 core cycles. ``make signoff
SIGNOFF_FLAGS=--release`` from a fresh clone of that commit with an empty ``build/`` rebuilt every stage and ended in
SIGNOFF PASS, and ``make handoff`` wrote the views below (``runs/signoff.rst``, Release 1.0, commit ``349073e``).

Contents
--------

The hand-off views, written by ``make handoff`` into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - size
     - contents
   * - ``gigha_pur.gds``
     - 134,919,964 bytes
     - routed layout with the kit's standard-cell layouts merged in; the SRAMs stay as their LEF abstracts
   * - ``gigha_pur.lef``
     - 43,159 bytes
     - abstract: outline, 266 signal pins, VDD and VSS on M9, obstructions on M1 to M9
   * - ``gigha_pur_ss.lib``
     - 712,636 bytes
     - timing model at SS (0.63 V, 100 C)
   * - ``gigha_pur_ff.lib``
     - 708,761 bytes
     - timing model at FF (0.77 V, 0 C)
   * - ``gigha_pur.v``
     - 10,036,124 bytes
     - routed netlist with the clock tree and the 16 scan chains, without fill and tap cells
   * - ``gigha_pur.spef``
     - 94,668,412 bytes
     - parasitics extracted from the routed layout
   * - ``gigha_pur_func_ss.sdc``, ``gigha_pur_func_ff.sdc``
     - 4,623 bytes each
     - functional-mode constraints with plain port delays at SS and at FF
   * - ``gigha_pur_shift_ss.sdc``, ``gigha_pur_shift_ff.sdc``
     - 4,563 bytes each
     - scan shift constraints, likewise

The abstract and both timing models are also committed in ``views/`` and held to a fresh build by the sign-off's
``rebuilt`` check. The repository itself carries what the views come from and what they are checked against:

- the specification with its floorplan and clocking (``doc/plan.rst``), the interface (``doc/interface.rst``), the
  integration notes (``doc/integration.rst``), the review table and the verification note
- the reference model (``model/``) and the bench cases it generates (``tests/cases/``)
- the RTL (``rtl/``), the testbench (``tb/``), the constraints by mode (``constraints/``)
- the flow from synthesis to GDS (``flow/``, ``tools/``, the Makefile) and the sign-off configuration
  (``signoff/``)
- the run records (``runs/``)

Figures
-------

All figures come from the release run on commit ``349073e`` (``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone), whose layout equals the one of the ``--record`` run of commit ``82bb520`` bit for bit.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.0
   * - setup slack at SS, func
     - 1.0 GHz, 30 ps uncertainty, 5% OCV
     - +37.3 ps (+310 ps at TT, +369 ps at FF)
   * - hold slack at FF, func
     - met, 8 ps uncertainty
     - +8.5 ps (+14.7 ps at TT, +25.2 ps at SS)
   * - setup slack at SS, shift
     - met
     - +7.20 ns
   * - latency, throughput
     - 352 cycles on every event, 500 MSa/s
     - 352 on every event word of the 12 bench runs, 500 MSa/s
   * - port registers from the mean clock arrival
     - at most 5% of the period, 30 ps or more
     - 6.6 ps
   * - clk insertion and skew at SS
     - reported
     - 228.3 ps, 20.8 ps
   * - static IR drop
     - 2% per rail
     - 0.73% (5.1 mV)
   * - power in the workload at TT
     - recorded
     - 37.7 mW, 26.0 mW of it in the SRAMs
   * - SLVT share
     - at most 28% of cells
     - 8.9%
   * - utilization, die
     - 54%, 2:1, die area 32,400 to 32,480 um2
     - 53.6%, 252.72 x 128.52 um (32,479.6 um2)
   * - cells
     - about 50,000 planned, corrected to 67,000
     - 66,735 after synthesis, 77,981 placed
   * - global route overflow, router and DRC violations
     - none
     - 0, 0, 0
   * - mutants caught, coverage
     - 85% of 30, 70% of 20; 90% of lines and branches
     - 29 of 30, 19 of 20; 99.8% of lines, 99.1% of branches

Known limitations
-----------------

- Timing through the SRAMs, their power and the IR drop rest on typical-only macro views. The constraints derate
  the macros by 10% instead of 5%, and the IR analysis takes the macro power that the specification states.
- DRC ran on 68 of the die's 338 windows of 10 um, as the sign-off does for a die of this size, and the SRAMs are
  black boxes taken as their LEF pins in DRC and LVS. The kit has no LVS deck, so LVS traced metal and vias to the
  cells' pins without extracting devices.
- IR drop is static, fed at the block's M9 pin shapes. The block leaves 1.27% of the 2% rail budget to the chip.
- 1,170 of the 35,893 compare points of the sign-off's RTL check rest on random runs rather than a proof.
- The equivalence checker proves the cloned netlist only after a script has checked and folded the register copies
  onto their originals, so that step rests on the script's structural check (``runs/clone.rst``).
- Two mutants of the sign-off's draw survive: ``c1_valid`` in a conv1 row write, argued equivalent from the RTL,
  and ``load_taps`` of the fitter's rounding term, found equivalent at the fitter and validator outputs by a proof
  whose scripts are not in the repository (``doc/verification.rst``).
- The timing models read the ``scan_out`` bounds tighter and the ``scan_in`` and ``rst_n`` bounds looser than the
  block's latency-free bounds, and in shift mode the open timer leaves 8,602 endpoints behind clock gates unclocked
  (``doc/integration.rst``).
- The four-state run starts from X only, without delays, and simulates no scan capture.
