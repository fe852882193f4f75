Release 1.1
===========

Release 1.1 of ``gigha_pur`` is commit ``0d957e3``. It recovers power on release 1.0's block at the same clock,
outline, pins and function: 22.3 mW in the workload run at TT against 37.7 mW, with the 11.8 mW of specified SRAM
power still counted and the same bench, cases and power window. ``make signoff SIGNOFF_FLAGS=--release`` from a
fresh clone of that commit with an empty ``build/`` rebuilt every stage and ended in SIGNOFF PASS, and ``make
handoff`` wrote the views (``runs/signoff.rst``, Release 1.1).

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - saving in the workload at TT
   * - a clock gate on each SRAM's clock, enabled by its chip enable (``rtl/pur_sram_*.v``)
     - the SRAM views charge every clock edge, and the chip enables are set in 0.01 to 33% of cycles
     - 12.2 mW of the SRAM views' 14.2 mW
   * - clock gates on the MAC lanes and activation broadcast (``started``), the weight word (a returned bank read),
       conv1's filters and parameter capture, the history and template read words and the baseline window
     - these registers held their value in most cycles of the workload, two thirds of which configure the block
     - 2.5 mW of sequential power, 0.5 mW of clock tree power, 0.3 mW of other logic
   * - the SRAM gates hang on the register tree where the SRAMs' leaf buffers were, with a leaf buffer's drive
     - left as ``ICGx1`` they clocked the SRAMs about 110 ps late and needed 2,300 more hold buffers
     - 0.3 mW against the gates left as ``ICGx1`` (runs 1 and 2 of ``runs/power.rst``)
   * - every pin where release 1.0 has it (``constraints/gigha_pur_pins.tcl``)
     - left to the pin placer, the gated netlist moved most of the AHB-Lite and event pins, and the chip's top would
       have to be routed again
     - none, the abstract's pins equal release 1.0's
   * - a 4 um halo on the pin edges of the weight banks and the template store
     - the gated netlist overflowed global routing by 1 to 11 tracks in front of those edges
     - none, routing only
   * - hand-off shift SDCs hold ``scan_en`` at the scan flops' SE pins, not at the port
     - with ``scan_en`` held at the port the open timer disables the clock gates' rising arc and leaves 7,285
       register clock pins unclocked
     - none, constraints only
   * - ``make targets`` measures the clock insertion and skew as the sign-off defines them
     - its figures came from the flow's report, with other definitions, and disagreed with the notes
     - none

The whole record is in ``runs/power.rst``: each step, the SRAM read paths before and after, and the three layout
levers (smaller clock buffers, a smaller hold margin, SLVT cells swapped to LVT), which saved 0.01 to 0.15 mW or
broke setup, so none was taken. The review of the power plan is in ``doc/design_review.rst`` (P1 to P4), and the
new test is ``make gating-sim``.

Figures
-------

All figures come from the release run on commit ``0d957e3``, whose layout equals the one first built at commit
``5cf84b4`` bit for bit (routed DEF md5 ``67950c6d``) and whose figures equal that layout's ``--record`` run.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - release 1.1
     - release 1.0
   * - power in the workload at TT
     - 26.0 mW or less, 11.8 mW of specified SRAM power counted
     - 22.3 mW, 13.8 mW of it in the SRAMs
     - 37.7 mW, 26.0 mW of it in the SRAMs
   * - setup slack at SS, func
     - 1.0 GHz, 30 ps uncertainty, 5% OCV
     - +37.9 ps (+310 ps at TT, +363 ps at FF)
     - +37.3 ps
   * - hold slack at FF, func
     - met, 8 ps uncertainty
     - +7.6 ps (+9.5 ps at TT, +7.6 ps at SS)
     - +8.5 ps
   * - setup slack at SS, shift
     - met
     - +7.19 ns
     - +7.20 ns
   * - latency, throughput
     - 352 cycles on every event, 500 MSa/s
     - 352 on every event word of the 12 bench runs, 500 MSa/s
     - the same
   * - port registers from the mean clock arrival
     - at most 5% of the period, 30 ps or more
     - 15.9 ps
     - 6.6 ps
   * - ``clk`` insertion (mean register arrival) and skew (latest minus earliest) at SS
     - reported
     - 250.9 ps, 30.2 ps
     - 228.3 ps, 20.8 ps
   * - static IR drop
     - 2% per rail
     - 0.69% (4.9 mV)
     - 0.73% (5.1 mV)
   * - SLVT share
     - at most 28% of cells
     - 10.1%
     - 8.9%
   * - utilization, die
     - 54%, 2:1, die area 32,400 to 32,480 um2
     - 53.0%, 252.72 x 128.52 um (32,479.6 um2), release 1.0's pins
     - 53.6%, the same die
   * - cells
     - about 50,000 planned, corrected to 67,000
     - 66,085 after synthesis, 76,173 placed, 82 clock gates
     - 66,735, 77,981, 35 clock gates
   * - global route overflow, router and DRC violations
     - none
     - 0, 0, 0
     - 0, 0, 0
   * - mutants caught, coverage
     - 85% of 30, 70% of 20; 90% of lines and branches
     - 28 of 30, 19 of 20; 99.8% of lines, 99.1% of branches
     - 29 of 30, 19 of 20; the same coverage

Known limitations
-----------------

- Power, SRAM timing and IR drop rest on typical-only SRAM views, as in release 1.0. The saving of the SRAM gates is
  what those views charge for a clock edge.
- Most of the register gates save power only while the block is configured and before the first sample: the MAC
  lanes, the activation broadcast and the weight word run in every cycle of steady streaming. Two thirds of the
  workload's window is configuration.
- Global routing of this netlist has little margin at the north weight bank's read window and in front of the
  template store's pin edge. Nearby settings left 1 to 11 tracks of overflow (``runs/power.rst``, Routing), so a
  later change that moves cells may need another look there. The flow stops at global routing if it overflows.
- Three mutants of the sign-off's draw survive: ``c1_valid`` and ``load_taps`` as in release 1.0, and the reset
  value of ``fetch_read``, which opens the weight word's clock gate in reset without changing any port
  (``doc/verification.rst``).
- The swap cases of the locked bench carry the same conv1 shifts in both networks, so no run sees a shift taken from
  the wrong bank (review finding P3).
- DRC ran on a sample of the die's windows, LVS traced metal and vias without device extraction, 1,169 of 11,673
  registers of the sign-off's RTL check rest on random runs, and the cloned netlist's proof rests on the folding
  script's structural check, all as in release 1.0. On the gated netlist the equivalence checker ends a clone copy
  whose load is moved to another register without an answer instead of a counterexample, which still fails the
  check.
- The timing models read the ``scan_out`` bounds tighter and the ``scan_in`` and ``rst_n`` bounds looser than the
  block's latency-free bounds (``doc/integration.rst``).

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
   * - clk insertion (mean register arrival) and skew (latest minus earliest register arrival) at SS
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
