Gigha-PUR integration
=====================

``gigha_pur`` is one channel of the readout, hardened flat in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C), and the chip
carries 16 instances of it, one per ADC. This note gives what the chip team needs to place, connect and time the block.
The ports and registers themselves are specified in ``doc/interface.rst``.

Hand-off files
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final checkpoint of the flow.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``gigha_pur.gds``
     - routed layout with the kit's standard-cell layouts merged in. The five SRAMs stay as their LEF abstracts
       (pins and obstructions), because the kit has no layout for them.
   * - ``gigha_pur.lef``
     - abstract of the block: outline, the 266 signal pins, VDD and VSS on M9, and obstructions over the whole die
       on every layer from M1 to M9
   * - ``gigha_pur_ss.lib``
     - timing model at SS (0.63 V, 100 C), library ``gigha_pur_ss``
   * - ``gigha_pur_ff.lib``
     - timing model at FF (0.77 V, 0 C), library ``gigha_pur_ff``
   * - ``gigha_pur.v``
     - routed netlist with the clock tree and the 16 stitched scan chains, without fill cells. The row-end tap
       cells remain and have no ports.
   * - ``gigha_pur.spef``
     - parasitics extracted from the routed layout with the kit's extraction rules, which serve both corners
   * - ``gigha_pur.sdc``
     - functional-mode constraints, as used by the flow and the sign-off

The SDC sources the sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, so a session that reads it needs that
file. The scan shift constraints stay in ``constraints/gigha_pur_shift.sdc`` and are not part of the hand-off.

Outline and pins
----------------

The die is 252.72 x 128.52 um, with the 248.4 x 124.2 um core 2.16 um inside each edge. Every signal pin is a
0.024 x 0.084 um shape on the die edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position
   * - west
     - M4
     - ``s_valid``, ``s_data[11:0]`` (13)
     - y = 56.3 to 57.4 um, near mid-height where the ADC deserializer abuts
   * - east
     - M4
     - ``ev_valid[1:0]``, ``ev_data[127:0]`` (130)
     - y = 48.2 to 73.4 um
   * - north
     - M5
     - ``hclk``, ``hresetn`` and the AHB-Lite slave ports (88)
     - x = 4.0 to 142.5 um
   * - south
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (35)
     - ``clk`` at x = 126.35 um, the middle of the edge

Because the abstract blocks every layer over the die, the top can route nothing across the block and reaches it only
at its pins.

Supply pins
-----------

VDD and VSS are pins on M9 only. Each has 12 vertical straps, 1.6 um wide, from y = 2.15 to 126.37 um and 21.6 um
apart. The VSS straps start at x = 6.76 um and the VDD straps at x = 9.36 um. The M8 mesh below them and the lower
straps are inside the block and are not pins. The top's grid must land on the M9 straps, since the block has no
other supply connection.

Clocks and port budgets
-----------------------

``clk`` (1.0 GHz) and ``hclk`` (400 MHz) are asynchronous to each other. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on both.

Every budget counts from the mean arrival of its clock at the block's registers, not from the clock pin, and the
port registers stand within 13.4 ps of that mean. The top therefore balances its own registers to the block's
insertion delay, which the timing models give (see below).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - top's share
     - block's share
   * - ``s_valid``, ``s_data``
     - ``clk``
     - 380 ps from the clock edge to the block's pin
     - 620 ps
   * - ``ev_valid``, ``ev_data``
     - ``clk``
     - 500 ps from the block's pin to the top's register
     - 500 ps
   * - AHB-Lite inputs
     - ``hclk``
     - 1.1 ns
     - 1.4 ns
   * - AHB-Lite outputs
     - ``hclk``
     - 1.1 ns
     - 1.4 ns

The remaining ports carry no budget in the functional mode:

- ``rst_n`` is asynchronous. Its path to the reset synchronizer is bounded to 1.0 ns, and hold is not checked.
- ``scan_in`` and ``scan_out`` are bounded to 1.0 ns, chains 0 to 14 on ``clk`` and chain 15 on ``hclk``.
- ``scan_en`` must be held low. The shift mode runs both clocks at 10 ns with ``scan_en`` high.

Timing models
-------------

Each model was written from the routed layout and its extracted parasitics, in a session that held only that
corner's cell libraries. The SRAMs have one typical view, which serves both corners. Each model holds the 266
port bits, as ten buses and the scalar pins.

- The arcs count from the ``clk`` and ``hclk`` pins and include the block's clock tree.
- The insertion delay also stands as the clock pins' clock-tree path, about 270 ps for ``clk`` at SS and 160 ps at
  FF, and 64 and 39 ps for ``hclk``. While the top's clocks are still ideal, the timer takes it off the arcs. With
  both models in one session it then took the SS figure off the FF arcs too, so time ideal clocks one corner at a
  time. With propagated clocks both corners read correctly in one session.
- The models were written without the SDC's driving cells, so the top's own drivers are the only ones counted.
- They hold no on-chip-variation derate and no clock uncertainty. The top applies its own.
- The bounds set with ``-to`` (the scan outputs and the clock crossing) are left out of the models, so those arcs are
  timed as plain paths, which can only be tighter than in the block.

The top checks setup with the SS model and hold with both.

Reset and first sample
----------------------

``rst_n`` is active low and may be asynchronous to both clocks. Each instance passes it through its own
synchronizer and stretches the internal reset to at least 16 cycles, so the 16 channels released by one ``rst_n``
edge can leave reset up to one cycle apart. To keep the event stamps of all channels aligned:

- The readout controller holds ``s_valid`` low for at least 24 ``clk`` cycles after ``rst_n`` rises.
- It then starts the sample streams of all channels in the same cycle. The first ``s_valid`` of each channel gets
  sample count 0 and fixes its slot phase.

``hresetn`` is the fabric reset, synchronous to ``hclk``, and is released on an ``hclk`` edge. After a core reset
the active weight bank is bank 0 and ``CTRL.RUN`` is 0, so software swaps the banks again if needed and sets
``RUN``. Every event strobe leaves exactly 352 core cycles after the first sample of its cell.

Rebuilding the views
--------------------

``make handoff`` runs the flow to the GDS if needed, then writes the abstract and the two timing models in three
layout sessions and copies the rest. On the finished layout it takes about 25 seconds. Each view is redone only
when the content of its inputs changes.
