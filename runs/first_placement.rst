First placement
===============

The first full-size pass took the RTL of commit ``3a95857`` through synthesis, floorplan, power grid, pins, scan
swap, global placement, scan stitching and placement with repair (``make place``, about 2 minutes on 4 threads).
The figures come from ``build/flow/reports`` of that run.

Synthesis count
---------------

Synthesis gave 66,740 cells and 11,642 registers against the planned 50,000 cells, a third more. The convolution
engine and the fitter hold most of it, as ``doc/plan.rst`` (Sizing) derives, so we corrected the planned size to
about 67,000 cells and sized the core from the synthesized area. The locked ceiling of 100,000 cells is not
approached.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis estimate
     - placed
   * - clk worst setup slack
     - -75.8 ps
     - +25.4 ps
   * - clk total negative slack
     - -11,974 ps
     - 0
   * - cells
     - 66,740
     - 70,656 (with 3,678 taps)
   * - SLVT share
     - 8.5%
     - 10.3%
   * - utilization
     -
     - 51.3%

Timing is at SS with ideal clocks, placement parasitics, 5% derates and 30 ps of setup uncertainty. The worst clk
path runs from the lane array's ``acc_first`` register through its buffer tree into the 32-bit accumulator of lane
11, as the plan expected for the broadcast controls::

    Startpoint: u_engine.acc_first$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_engine.u_lane[11].u_mac.acc[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
      65.05   65.05 v u_engine.acc_first$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
      ...five repair buffers and inverters to 169.64...
     913.45   data arrival time
      25.35   slack (MET)

The next path, from a lane accumulator into the group sum, has +29 ps. Both are the first candidates for register
cloning.

Not checked in this run
-----------------------

- Hold: only the slow corner was loaded, and no hold buffers exist yet on the macro inputs.
- Clock tree, routing, IR drop, DRC and LVS.
- Placed utilization (51.3%) sits below the 54% target, because the growth allowance covers the clock tree and hold
  buffers, which come later.
