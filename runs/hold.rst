Hold buffers
============

Hold repair in the layout flow inserts BUFx2 and BUFx4 cells named ``hold<N>``. We count them by the endpoints
they serve with ``scripts/hold_buffers.py``, which follows each buffer forward through further buffers and
inverters to the pins it feeds and backward to the cell that launches its signal.

Release 1.3
-----------

Release 1.3's routed ECO layout (commit ``a761f26``) holds 8,524 hold buffers among 78,306 placed cells. The
census below was made from the project root with that layout's DEF in ``build/eco``:

::

    python3 scripts/hold_buffers.py build/eco/final.def --causes \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
        --lef $FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef

The DEF read has md5 ``d6179b92dcf74da5054d51cbe1beec1f``. An endpoint is the first pin of a cell other than a
buffer or inverter, or an output port. A buffer is counted in every class whose endpoints it feeds, so the class
rows add up to 10,750. The rows marked "all" and the last row count each buffer once.

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - buffers per endpoint
   * - SRAM ``u_engine.u_wbank0`` addr_in
     - 18
     - 6
     - 3.00
   * - SRAM ``u_engine.u_wbank0`` wd_in
     - 1,206
     - 256
     - 4.71
   * - SRAM ``u_engine.u_wbank1`` addr_in
     - 26
     - 6
     - 4.33
   * - SRAM ``u_engine.u_wbank1`` wd_in
     - 1,225
     - 256
     - 4.79
   * - SRAM ``u_fitter.u_template`` addr_in
     - 14
     - 7
     - 2.00
   * - SRAM ``u_fitter.u_template`` wd_in
     - 182
     - 64
     - 2.84
   * - SRAM ``u_history.u_hist_even`` addr_in
     - 33
     - 8
     - 4.12
   * - SRAM ``u_history.u_hist_even`` wd_in
     - 363
     - 64
     - 5.67
   * - SRAM ``u_history.u_hist_even`` we_in
     - 5
     - 1
     - 5.00
   * - SRAM ``u_history.u_hist_odd`` addr_in
     - 33
     - 8
     - 4.12
   * - SRAM ``u_history.u_hist_odd`` wd_in
     - 363
     - 64
     - 5.67
   * - SRAM ``u_history.u_hist_odd`` we_in
     - 4
     - 1
     - 4.00
   * - SRAM inputs, all
     - 1,886
     - 741
     - 2.55
   * - scan hop on one clock leaf
     - 0
     - 0
     -
   * - scan hop across leaves
     - 5,986
     - 4,379
     - 1.37
   * - scan_in to first flop
     - 51
     - 15
     - 3.40
   * - chain tail to scan_out
     - 1
     - 1
     - 1.00
   * - scan, all
     - 6,038
     - 4,395
     - 1.37
   * - scan_en tree
     - 0
     - 0
     -
   * - functional, flop D
     - 689
     - 538
     - 1.28
   * - functional, clock gate ENA
     - 0
     - 0
     -
   * - functional, logic input
     - 516
     - 182
     - 2.84
   * - functional, output port
     - 35
     - 35
     - 1.00
   * - functional, all
     - 1,237
     - 755
     - 1.64
   * - hold buffers, each once
     - 8,524
     - 5,891
     - 1.45

1,938 buffers are counted in more than one row. 1,553 of them drive the write data of both banks of a pair, because
the two weight banks and the two history banks take the same words. Most of the rest feed an SRAM input and a gate,
or a register's D and SI pins.

SRAM inputs
~~~~~~~~~~~

The macros' views ask for 50 ps of hold on every input, the same at every corner, and repair adds the 10 ps
``HOLD_MARGIN``. Their clocks are built to arrive with the registers', so the data path alone must
cover the hold time. Every one of the 704 write data pins is launched by a register, directly or through one
inverter, and took 2 to 6 buffers:

::

    macro and pin group                           pins  buffered  min   mean  max  launched by flop
    u_engine.u_wbank0.u_macro wd_in                256       256    3   4.71    6               256
    u_fitter.u_template.u_macro wd_in               64        64    2   2.84    3                64
    u_history.u_hist_even.u_macro wd_in             64        64    4   5.67    6                64
    u_history.u_hist_even.u_macro we_in              1         1    5   5.00    5                 0

The weight banks' addresses also come straight from registers (3 to 5 buffers a pin). The addresses of the history
banks and the template store are driven by gates and still took 2 to 5. No chip enable needed a buffer, and
of the write enables only the history banks' did.

Scan hops
~~~~~~~~~

Every buffered QN to SI hop crosses clock leaves. The 11,686 hops split as follows (512 leaf nets clock the
registers):

::

    hop                hops  buffered  hold buffers  per hop    distance min / median / max            buffered hops
    one clock leaf     4880         0             0     0.00               0.3 / 1.5 / 39.7                        -
    across leaves      6806      4379          5986     0.88              0.3 / 2.4 / 103.5         0.3 / 2.1 / 24.0

A hop has no logic between QN and SI, and its two flops usually stand a few microns apart, so any skew between two
leaves in which the capture is late must be paid for with buffers. The chains were stitched by placement columns
(15 bands of x for the clk registers, each walked north along its west half and back south along its east half),
not by clock leaf, so 58% of the hops cross leaves and 64% of those were buffered. Longer hops need fewer buffers
(0.45 to 0.60 a hop below 10 um, 0.33 to 0.36 from 10 to 50 um, none of the 9 beyond), as their wires add delay of
their own.

The scan_in ports carry an input delay of 0 from the clock's mean arrival in the functional constraints, which
repair reads, and 15 of the 16 first flops took buffers, 3.4 each. Only chain 7's tail (``scan_out[7]``) took one.
The scan enable is held by case analysis in both modes and has no hold path, so its tree has no hold buffer.

Functional paths
~~~~~~~~~~~~~~~~

Of the 538 flop D pins, 384 are launched directly by a register on another leaf (581 buffers on their paths), the
same cause as the scan hops. 144 lie behind logic and 10 behind input ports. By capturing unit, ``u_conv_front``
has 282 of these pins with 473 buffers and ``u_engine`` 192 with 147. The 182 logic inputs are gate inputs, mostly
of AO32 gates, in the logic ahead of register D pins. The 35 output ports are ``ev_data`` bits, whose minimum output
delay is 0, with one buffer each. No clock gate enable took a buffer.

Not checked here: the clock arrivals themselves. The skew between leaves is inferred from which hops cross
leaves, not read from a timing report, and the corner that set each buffer is not known.

Release 2.0
-----------

Release 2.0 is laid out again from RTL with the fixes of ``doc/plan.rst`` (Release 2.0): the SRAM clock gates hang
two or three tree levels above their neighbours' leaves through a tap buffer, the chains are stitched again on the
built tree by clock leaf, a scan hop that still misses gets one delay cell (``scan_delay_<N>``, counted here with the
hold buffers) before hold repair, and the tree is balanced to a 20 ps bound with buffers sized by load. The census
was made the same way on the routed DEF of the working tree that became the release commit (md5 ``f4a09762``,
``make targets`` runs the same count with its bound of 4,000).

.. list-table::
   :header-rows: 1

   * - class
     - release 1.3
     - release 2.0
   * - SRAM inputs, every buffer once
     - 1,886
     - 6 (template store write data)
   * - scan hops on one clock leaf
     - 0
     - 0
   * - scan hops across leaves
     - 5,986
     - 635 (371 delay cells, 264 buffers)
   * - scan_in to the first flop
     - 51
     - 47
   * - functional flop D
     - 689
     - 449
   * - functional logic inputs and output ports
     - 551
     - 82
   * - every buffer once
     - 8,524
     - 1,211

- SRAM inputs: the SRAMs are clocked 60 to 125 ps before the register mean at SS (the tree stage's report), so their
  write data, addresses and enables meet the SRAM's 50 ps hold from a neighbouring flop. Six template store data
  pins, whose offset is the smallest, still took one buffer each.
- Scan hops: the chains cross leaves 777 times in 11,684 hops (6,800 in release 1.3), 2 to 5 um apart in the median.
  The delay cells are 346 HB1, 23 HB2 and 2 HB3. Hold repair added 264 buffers to hops that a delay cell did not
  cover, most of them at the fast corner on the extracted wires of the route stage, which the flow's delay table
  does not see.
- Functional paths: 294 of the 436 flop endpoints are launched from a flop on another leaf, with the tree's skew at
  17.9 ps (release 1.3: 39.9 ps).

What was not done: the delay cells are chosen from a table of delays at FF, not from the timer's delay of each cell
on its own load, and the scan_in ports' 47 buffers stand as hold repair made them.
