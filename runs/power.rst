Power recovery
==============

From release 1.2 the sign-off's power figure is the workload run's streaming window, from the edge that captures
the first sample to the end of the run (``doc/plan.rst``, Power at the operating point). Release 1.1 was signed off
at 22.3 mW over the whole workload run, two thirds of which only configures the block. While the channel streams it
draws 33.8 mW. Release 1.2 recovers 3.5 mW of that in the RTL and the clock tree, and draws 30.3 mW while streaming,
which misses the 26.0 mW target. The miss stands in ``signoff/pending`` with what limits it (Limits, below).

Every figure is the sign-off's own, from ``signoff run`` with a configuration of ``signoff/windows/`` (or
``signoff/gigha_pur.toml`` for the streaming window) and ``--only power,ir`` or ``--only power,slack,clocks`` with
its own ``--out``, split by ``scripts/power_breakdown.py``. The duties come from ``make duty-windows``, on the RTL
of the commit named. Setup is the worst functional slack at SS, hold the worst at FF.

Windows
-------

.. list-table::
   :header-rows: 1

   * - window
     - configuration
     - run and times
   * - streaming
     - ``signoff/gigha_pur.toml``, ``signoff/windows/workload_stream.toml``
     - ``workload``, from 21,384 ns to the end (32,029.4 ns), 10,624 core cycles
   * - pileup streaming
     - ``signoff/windows/pileup_stream.toml``
     - ``pileup``, from 21,384 ns to the end (30,746.9 ns), 9,344 core cycles
   * - configuration
     - ``signoff/windows/workload_config.toml``
     - ``workload``, from 0 to 21,384 ns, 21,341 core cycles
   * - whole run
     - ``signoff/windows/workload_whole.toml``
     - ``workload``, the whole run, 31,965 core cycles

The bench prints ``segment 0: sample 0 captured by edge 21341`` in both runs. Its clock runs at 1.002 ns, not 1.000
(the first edge comes at 0.501 ns), so edge 21,341 falls at 21,384.2 ns. A probe bound into the input register showed
``valid_q`` rising at that edge, and ``make duty-windows`` counts 21,341 edges before 21,384 ns and 10,624 after it.

Release 1.1 in each window
--------------------------

The layout of release 1.1 (``0d957e3``, routed DEF md5 ``67950c6d``), judged with the window configurations of
commit ``a502809``::

    mW                            workload_whole  workload_config  workload_stream  pileup_stream
    power_mw                          22.269      16.447      33.775      33.762
    specified_macro_mw                11.800      11.800      11.800      11.800
    liberty_macro_mw                   2.004       0.670       4.684       4.679
    sequential_power_mw                3.860       2.013       7.387       7.322
    clock_power_mw                     2.580       1.763       4.177       4.164
    combinational_power_mw             2.025       0.201       5.726       5.797
    leakage_power_mw                   0.836       0.854       0.823       0.818
    macro: weight bank 0               0.129       0.129       0.129       0.129
    macro: weight bank 1               1.079       0.138       2.971       2.971
    macro: history bank even           0.268       0.129       0.547       0.545
    macro: history bank odd            0.268       0.129       0.547       0.545
    macro: template store              0.260       0.145       0.490       0.488
    unit: other logic and repair       1.902       0.185       5.385       5.471
    unit: u_engine                     2.021       0.414       5.055       4.999
    unit: clock tree and gates         2.580       1.763       4.177       4.164
    unit: u_fitter                     0.382       0.149       0.842       0.870
    unit: u_conv_front                 0.534       0.614       0.379       0.392
    unit: hold buffers                 0.120       0.015       0.332       0.316
    unit: u_baseline                   0.228       0.194       0.305       0.270
    unit: u_event_out                  0.170       0.169       0.171       0.172
    unit: u_history                    0.062       0.017       0.147       0.135
    unit: u_cdc_bridge                 0.124       0.124       0.127       0.124
    unit: u_sample_in                  0.095       0.092       0.104       0.104
    unit: u_regs                       0.095       0.102       0.084       0.083
    unit: u_picker                     0.074       0.075       0.073       0.073
    unit: u_validator                  0.044       0.029       0.075       0.075
    unit: u_ahb_slave                  0.026       0.026       0.026       0.025
    unit: u_reset_sync                 0.010       0.010       0.010       0.010

Chip-enable duty in each window (``make duty-windows`` on the RTL of release 1.1)::

    chip enable duty %         pileup_stream   workload_config   workload_stream    workload_whole
    core clock edges                   9,344            21,341            10,624            31,965
    weight bank 0                       0.00              0.01              0.00              0.01
    weight bank 1                      99.98              0.31             99.98             33.44
    history bank even                  15.30              0.00             15.34              5.10
    history bank odd                   15.29              0.00             15.33              5.10
    template store                     12.07              0.60             12.12              4.43

IR drop of release 1.1 (static, per rail, at the window's power):

.. list-table::
   :header-rows: 1

   * - window
     - power
     - VDD
     - VSS
   * - streaming
     - 33.78 mW
     - 0.70% (4.92 mV)
     - 0.72% (5.06 mV)
   * - pileup streaming
     - 33.76 mW
     - 0.70% (4.90 mV)
     - 0.72% (5.03 mV)
   * - configuration
     - 16.45 mW
     - 0.66% (4.61 mV)
     - 0.68% (4.75 mV)
   * - whole run
     - 22.27 mW
     - 0.67% (4.71 mV)
     - 0.69% (4.85 mV)

The worst point of every window is the same free-running clock leaf buffer (``clkbuf_leaf_21``, at 231, 38.6 um). The
pileup run's denser pulses cost no more than the workload's, because the fitter of release 1.1 reads and computes
for every cell whatever the picker decides, and the network runs the same schedule whatever the samples are.

Streaming levers
----------------

Each lever was routed from synthesis with its RTL and settings and judged on its own sign-off run in the streaming
window (``--only power,slack``, with ``clocks`` from run 4 on). Runs 1 to 5 allowed one or two tracks of global
route overflow, which the detailed router cleared with no violation, since the routing fix (below) came last.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 8 8 8 8 14

   * - run
     - power
     - SRAM views
     - sequential
     - clock tree
     - other logic
     - setup
     - hold
     - taken
   * - release 1.1
     - 33.78
     - 4.68
     - 7.39
     - 4.18
     - 5.73
     - +37.9
     - +7.6
     -
   * - 1: zero activations in the lane groups, first form (addend masked by ``product_live``)
     - 32.67
     - 4.82
     - 6.63
     - 3.11
     - 6.32
     - +30.3
     - +8.1
     - yes, in the form of run 3
   * - 2: run 1 with gates on the idle load-enable registers
     - 32.16
     - 4.84
     - 6.13
     - 3.28
     - 6.11
     - +40.1
     - +8.8
     - yes
   * - 3: run 2 with cells without a candidate skipped, and the seed-alone addend (``80aeff5``)
     - 30.66
     - 4.35
     - 5.65
     - 3.13
     - 5.74
     - +21.6
     - +6.9
     - yes
   * - 4a: run 2 with leaf clusters of 32 sinks in 60 um
     - 32.00
     - 4.85
     - 6.13
     - 3.18
     - 6.04
     - +30.8
     - +7.8
     - in the form of 4b
   * - 4b: run 3 with leaf clusters of 48 sinks in 80 um at a 50 ps slew (``b4bfe18``)
     - 30.21
     - 4.34
     - 5.65
     - 2.71
     - 5.71
     - +25.2
     - +5.5
     - yes
   * - 5: run 4b with the routing fix (the layout of release 1.2)
     - 30.26
     - 4.37
     - 5.65
     - 2.69
     - 5.75
     - +27.8
     - +8.3
     - yes

Power figures are in mW and slacks in ps. Other logic includes the hold and repair buffers. The runs' every part,
macro and unit, and their cells::

    mW                                   1.1          a1          a2          a3          a4          a5          a6
    power_mw                          33.775      32.672      32.161      32.002      30.663      30.205      30.257
    specified_macro_mw                11.800      11.800      11.800      11.800      11.800      11.800      11.800
    liberty_macro_mw                   4.684       4.817       4.840       4.851       4.348       4.338       4.369
    sequential_power_mw                7.387       6.632       6.128       6.129       5.648       5.653       5.652
    clock_power_mw                     4.177       3.108       3.281       3.181       3.130       2.707       2.691
    combinational_power_mw             5.726       6.315       6.112       6.042       5.737       5.707       5.746
    leakage_power_mw                   0.823       0.863       0.826       0.813       0.827       0.820       0.822
    macro: weight bank 0               0.129       0.129       0.129       0.129       0.129       0.129       0.129
    macro: weight bank 1               2.971       3.099       3.123       3.135       3.108       3.099       3.128
    macro: history bank even           0.547       0.546       0.547       0.548       0.413       0.413       0.415
    macro: history bank odd            0.547       0.547       0.549       0.549       0.414       0.414       0.414
    macro: template store              0.490       0.496       0.492       0.491       0.284       0.284       0.282
    unit: other logic and repair       5.385       5.820       5.795       5.726       5.364       5.352       5.307
    unit: u_engine                     5.055       4.296       4.160       4.162       4.173       4.175       4.172
    unit: clock tree and gates         4.177       3.108       3.281       3.181       3.130       2.707       2.691
    unit: u_fitter                     0.842       0.844       0.840       0.840       0.370       0.372       0.373
    unit: hold buffers                 0.332       0.489       0.313       0.311       0.369       0.353       0.434
    unit: u_conv_front                 0.379       0.371       0.371       0.370       0.370       0.368       0.369
    unit: u_baseline                   0.305       0.305       0.303       0.303       0.301       0.301       0.303
    unit: u_event_out                  0.171       0.171       0.012       0.012       0.012       0.012       0.012
    unit: u_history                    0.147       0.151       0.148       0.149       0.132       0.132       0.132
    unit: u_cdc_bridge                 0.127       0.127       0.033       0.033       0.033       0.033       0.033
    unit: u_sample_in                  0.104       0.106       0.105       0.105       0.104       0.104       0.105
    unit: u_regs                       0.084       0.084       0.044       0.044       0.044       0.044       0.044
    unit: u_validator                  0.075       0.075       0.076       0.076       0.074       0.074       0.075
    unit: u_picker                     0.073       0.073       0.004       0.004       0.004       0.004       0.004
    unit: u_ahb_slave                  0.026       0.026       0.026       0.026       0.026       0.026       0.026
    unit: u_reset_sync                 0.010       0.010       0.010       0.010       0.010       0.010       0.010
    cells                             76,178      78,421      77,740      77,992      78,159      78,755      78,056
    scan flops                        11,662      11,673      11,669      11,669      11,672      11,672      11,670
    clock gates                           82          66          73          73          74          74          74
    hold buffers                       6,563       8,370       7,277       7,816       8,400       9,110       8,517

Run 5 is the layout of the release 1.2 candidate (routed DEF md5 ``a74ae560``, built by commit ``c078c48``), and
the whole sign-off of that layout gave the same 30.26 mW. Chip-enable duty on the RTL of release 1.2
(``make duty-windows``)::

    chip enable duty %         pileup_stream   workload_config   workload_stream    workload_whole
    core clock edges                   9,344            21,341            10,624            31,965
    weight bank 0                       0.00              0.01              0.00              0.01
    weight bank 1                      99.98              0.31             99.98             33.44
    history bank even                  13.59              0.00             10.40              3.46
    history bank odd                   13.58              0.00             10.39              3.45
    template store                      9.67              0.60              5.21              2.13

What each lever did:

- Zero activations: 42% of the lane groups' activations are zero in the streaming window. The lane flops fell from
  2.56 to 1.79 mW and the tree under the lanes shrank with them. In its first form the accumulator's addend was
  masked by ``product_live``, so the adder's inputs toggled between a product and zero in every run of zeros, and
  other logic rose by 0.6 mW. Run 3 masks it only when a seed meets a zero activation, so the adder stands still.
- Idle registers: about 400 flops that load a few times a period stopped their clocks (event words 0.16 mW, the
  crossing and response data 0.13 mW, the picker's and engine's results 0.16 mW).
- Cells without a candidate: 104 of 166 streaming cells of the workload have no accepted candidate. The history
  banks' duty fell from 15.3% to 10.4% and the template store's from 12.1% to 5.2%, and the fitter from 0.84 to
  0.37 mW.
- Leaf clusters: 526 leaf buffers instead of about 640, and clock power 2.71 mW instead of 3.13.

Levers read off the report and not taken: the weight word gated per lane group by the next activation (its enable
would come off the requantization bypass, which keeps 85 ps into ``act_broadcast``, while a gate's enable is due
about 90 ps before a flop's data), the parameter words' re-reads (5 of 64 reads, 0.3 mW, and a change to how
parameters follow a swap), the hold buffers (0.3 to 0.4 mW) and the threshold voltage mix (0.8 mW of leakage in all).

Limits
------

The streaming window misses the 26.0 mW target by 4.3 mW, and the miss stands in ``signoff/pending``. Of the 30.26
mW, 11.8 mW is the specified SRAM power, 3.13 mW weight bank 1's Liberty view (a read in 99.98% of cycles, one word
for all 32 lanes in every MAC cycle of the period), 5.65 mW flops (1.79 mW of it the lanes and 1.26 mW the weight
word, which the network uses), 2.69 mW clock tree and 5.75 mW other logic, most of it the lanes' multipliers and
adders and the flops' output inverters. A further recovery needs fewer reads or flops per cell, that is a change to
the engine's schedule, which this release does not make.

Release 1.2 in each window
--------------------------

The layout of release 1.2 (routed DEF md5 ``a74ae560``), judged with the window configurations of ``signoff/windows/``
(``--only power,ir``, each with its own ``--out``) and, for the streaming window, by its whole sign-off::

    mW                            workload_whole  workload_config  workload_stream  pileup_stream
    power_mw                          20.426      15.476      30.257      30.871
    specified_macro_mw                11.800      11.800      11.800      11.800
    liberty_macro_mw                   1.899       0.670       4.369       4.673
    sequential_power_mw                2.919       1.489       5.652       5.772
    clock_power_mw                     1.778       1.316       2.691       2.695
    combinational_power_mw             2.030       0.201       5.746       5.931
    leakage_power_mw                   0.835       0.854       0.822       0.818
    macro: weight bank 0               0.129       0.129       0.129       0.129
    macro: weight bank 1               1.132       0.138       3.128       3.128
    macro: history bank even           0.224       0.129       0.415       0.501
    macro: history bank odd            0.224       0.129       0.414       0.500
    macro: template store              0.191       0.145       0.282       0.416
    unit: other logic and repair       1.873       0.182       5.307       5.511
    unit: u_engine                     1.628       0.285       4.172       3.994
    unit: clock tree and gates         1.778       1.316       2.691       2.695
    unit: u_fitter                     0.197       0.110       0.373       0.686
    unit: u_conv_front                 0.531       0.613       0.369       0.384
    unit: hold buffers                 0.156       0.019       0.434       0.414
    unit: u_baseline                   0.227       0.194       0.303       0.267
    unit: u_history                    0.057       0.017       0.132       0.132
    unit: u_sample_in                  0.095       0.092       0.105       0.105
    unit: u_validator                  0.044       0.029       0.075       0.076
    unit: u_regs                       0.057       0.064       0.044       0.044
    unit: u_cdc_bridge                 0.036       0.038       0.033       0.033
    unit: u_ahb_slave                  0.026       0.026       0.026       0.025
    unit: u_event_out                  0.011       0.010       0.012       0.016
    unit: u_reset_sync                 0.010       0.010       0.010       0.010
    unit: u_picker                     0.003       0.003       0.004       0.004
    cells                             78,056      78,056      78,056      78,056
    scan flops                        11,670      11,670      11,670      11,670
    clock gates                           74          74          74          74
    hold buffers                       8,517       8,517       8,517       8,517

The whole-run window draws 20.43 mW, under release 1.1's 22.3 mW and its goal in
``signoff/windows/workload_whole.toml``. The pileup run streams at 30.87 mW, 0.6 mW over the workload, since its
denser pulses accept more candidates, so the fitter, the history banks and the template store work more often.

IR drop of release 1.2 (static, per rail, at the window's power, worst point at weight bank 1's supply pins):

.. list-table::
   :header-rows: 1

   * - window
     - power
     - VDD
     - VSS
   * - streaming (whole sign-off)
     - 30.26 mW
     - 0.616% (4.31 mV)
     - 0.634% (4.44 mV)
   * - pileup streaming
     - 30.87 mW
     - 0.616% (4.31 mV)
     - 0.633% (4.43 mV)
   * - configuration
     - 15.48 mW
     - 0.356% (2.49 mV)
     - 0.365% (2.56 mV)
   * - whole run
     - 20.43 mW
     - 0.442% (3.09 mV)
     - 0.455% (3.18 mV)

The drop is taken with ideal supplies on the block's 12 M9 pin shapes of each rail, so the chip's own grid and
bumps come on top (``doc/integration.rst``).

Routing
-------

The two hot spots of release 1.1 have these causes. At the weight banks' inner corners about 600 vertical wires
(the read words turning to their muxes and the write word) cross in front of the pin edges, where an M7 strap pair
stood 1 to 3 um in front of every SRAM pin edge, and the 4 um pin halos had landed on the macros' far sides because
the halo box turns with the instance. In front of the template store, the store and the even history bank make a
wall 16.7 um wide whose only horizontal layer is M6, 7 to 8 of 8 tracks used in every row. The fix moves the core
M7 straps by half a pitch and puts the halos on the pin edges. Global route overflow (first route / after repair)
on the gated netlist:

.. list-table::
   :header-rows: 1

   * - flow
     - 0.60
     - 0.62
     - 0.64
   * - before the fix
     - 0 / 0
     - 0 / 1
     - 1 / 2
   * - halos on the pin edges only
     - 5 / 2
     - 0 / 0
     - 0 / 0
   * - halos and M7 straps (release 1.2 candidate)
     - 0 / 0
     - 0 / 0
     - 2 / 2

The router's congestion maps at a density of 0.64 show the two hot spots before the fix
(``runs/congestion_1_1_at_064.png``, release 1.1's flow on the gated netlist) and the one left after it, north-west
of the template store (``runs/congestion_1_2_at_064.png``, the release 1.2 flow). The corner overflow is gone, but
the template store's M6 crossing is not relieved, and other placement seeds at 0.62 still left 1 or 2 tracks.

To remove the wall, one further layout put the template store on the east history bank (R0, pin edge facing west,
flush with the core's east edge), so that only the even history bank stands west of the fitter. It routed with
more overflow, not less, so it was not taken. Global route overflow (first route / after repair), release 1.2
netlist, routed to the end on 4 threads:

.. list-table::
   :header-rows: 1

   * - flow
     - 0.60
     - 0.62
     - 0.64
     - 0.66
     - 0.62, seeds 2 to 6
   * - release 1.2
     - 0 / 0
     - 0 / 0
     - 2 / 2
     - 0 / 0
     - 2/1, 1/1, 0/1, 0/0, 0/0
   * - template store on the east history bank
     - 0 / 1
     - 0 / 0
     - 0 / 0
     - 9 / 9
     - 7/6, 0/0, 4/4, 0/0, 3/2

Detailed routing ended with no violation in all of these layouts, and setup at SS stayed between +12.7 and
+38.4 ps on the flow's extraction. The margin stays thin, and a change that moves cells needs another look at global routing.

Release 1.1: the whole workload run
-----------------------------------

The rest of this record is release 1.1's recovery, judged over the whole workload run.

Every figure below is the sign-off's own (``signoff run --only power,slack`` with its own ``--out``, or the whole
run where said), split by ``scripts/power_breakdown.py``. Setup is the worst functional slack at SS, hold the worst
at FF.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 9 9 9 9 9 9 9 9

   * - run
     - power
     - specified macro
     - SRAM views
     - sequential
     - clock tree
     - other logic
     - leakage
     - setup
     - hold
     - hold buffers
   * - release 1.0, ``349073e``, whole sign-off
     - 37.71
     - 11.80
     - 14.16
     - 6.35
     - 3.07
     - 2.34
     - 0.83
     - +37.3
     - +8.5
     - 6,860
   * - 1: RTL gates (``fe12ddd``), SRAM gates left as ``ICGx1``
     - 22.50
     - 11.80
     - 2.00
     - 3.87
     - 2.79
     - 2.05
     - 0.84
     - +34.0
     - +4.0
     - 9,754
   * - 2: SRAM gates sized as leaf buffers, template halo (``ce5b97b``)
     - 22.21
     - 11.80
     - 2.00
     - 3.87
     - 2.53
     - 2.01
     - 0.84
     - +32.8
     - +7.4
     - 7,431
   * - 3: release 1.0's pins kept, weight bank halo, density 0.62 (``5cf84b4``), whole sign-off
     - 22.27
     - 11.80
     - 2.00
     - 3.86
     - 2.58
     - 2.02
     - 0.84
     - +37.9
     - +7.6
     - 6,563

Power figures are in mW and slacks in ps. Run 1 is commit ``ce5b97b`` built with ``SRAM_CLOCK_GATE=ICGx1_ASAP7_75t_L
TEMPLATE_PIN_HALO=2.0``, which gives the same routed DEF as the first layout of the gated RTL (md5 ``db033375``).
Run 2 is commit ``ce5b97b`` (DEF md5 ``eb9c7f65``). Its pin placer had moved most of the AHB-Lite and event pins,
so run 3 puts every pin back where release 1.0 has it and widens the weight banks' pin halo to route (Routing,
below). Run 3 is the layout of release 1.1 (DEF md5 ``67950c6d``), and its figures come from the whole sign-off
that wrote ``runs/signoff.csv``.

The SRAM clock gates took 12.2 mW of the SRAM views' 14.2 mW. The register gates took 2.5 mW of sequential power,
and with the stopped subtrees 0.5 mW of clock tree power. Other logic fell by 0.3 mW, since the gated registers'
outputs no longer toggle while idle. Leakage is unchanged: 0.64 mW of it is the SRAMs'.

Every part, macro and unit of each run, as ``scripts/power_breakdown.py`` prints it from the four sign-off runs
(cells count every placed instance but fill and tap cells, with the five SRAMs)::

    mW                                 1.0        run1        run2        run3
    power_mw                        37.712      22.501      22.210      22.269
    specified_macro_mw              11.800      11.800      11.800      11.800
    liberty_macro_mw                14.159       1.999       1.999       2.004
    sequential_power_mw              6.346       3.866       3.868       3.860
    clock_power_mw                   3.067       2.787       2.532       2.580
    combinational_power_mw           2.340       2.050       2.011       2.025
    leakage_power_mw                 0.828       0.843       0.836       0.836
    macro: weight bank 0             2.814       0.129       0.129       0.129
    macro: weight bank 1             2.878       1.074       1.075       1.079
    macro: history bank even         2.817       0.268       0.268       0.268
    macro: history bank odd          2.818       0.268       0.268       0.268
    macro: template store            2.832       0.260       0.260       0.260
    unit: u_engine                   3.652       2.024       2.032       2.021
    unit: clock tree and gates       3.067       2.787       2.532       2.580
    unit: other logic and repair     2.254       1.899       1.895       1.902
    unit: u_conv_front               1.065       0.535       0.531       0.534
    unit: u_fitter                   0.461       0.384       0.381       0.382
    unit: u_baseline                 0.326       0.227       0.226       0.228
    unit: u_history                  0.207       0.062       0.062       0.062
    unit: u_event_out                0.170       0.170       0.170       0.170
    unit: hold buffers               0.085       0.148       0.114       0.120
    unit: u_cdc_bridge               0.124       0.124       0.124       0.124
    unit: u_regs                     0.096       0.095       0.095       0.095
    unit: u_sample_in                0.094       0.095       0.094       0.095
    unit: u_picker                   0.074       0.074       0.074       0.074
    unit: u_validator                0.044       0.044       0.044       0.044
    unit: u_ahb_slave                0.026       0.026       0.026       0.026
    unit: u_reset_sync               0.010       0.010       0.010       0.010
    cells                           77,986      79,437      77,026      76,178
    scan flops                      11,657      11,665      11,664      11,662
    clock gates                         35          82          82          82
    hold buffers                     6,860       9,754       7,431       6,563

Macros and chip enables
-----------------------

The duties come from ``make gating-sim`` (``build/verif/gating/duty.txt``), which runs the workload on the RTL. They
equal those of release 1.0 within 0.1%, since the function did not change.

.. list-table::
   :header-rows: 1

   * - macro
     - chip enable duty
     - SRAM view, 1.0
     - SRAM view, 1.1
   * - weight bank 0 (shadow)
     - 0.01%
     - 2.81 mW
     - 0.13 mW
   * - weight bank 1
     - 33.44%
     - 2.88 mW
     - 1.08 mW
   * - history bank even
     - 5.10%
     - 2.82 mW
     - 0.27 mW
   * - history bank odd
     - 5.10%
     - 2.82 mW
     - 0.27 mW
   * - template store
     - 4.43%
     - 2.83 mW
     - 0.26 mW

The SRAM view figures are those of run 3 (run 2 differs by under 0.01 mW). What a gated SRAM still draws is its
leakage (0.13 mW each) and the edges it is enabled for.

Units
-----

Registers and their named cells, by unit, in release 1.0 and run 3. Synthesis names most logic cells flat, so their
power stands under "other logic and repair" rather than in a unit.

.. list-table::
   :header-rows: 1

   * - part
     - 1.0, mW
     - 1.1, mW
     - gated in 1.1
   * - ``u_engine``
     - 3.65
     - 2.02
     - MAC lanes, activation broadcast, weight word
   * - clock tree and clock gates
     - 3.07
     - 2.58
     - 47 new gates
   * - other logic and repair
     - 2.25
     - 1.90
     -
   * - ``u_conv_front``
     - 1.07
     - 0.53
     - filters, parameter capture
   * - ``u_fitter``
     - 0.46
     - 0.38
     - template read word
   * - ``u_baseline``
     - 0.33
     - 0.23
     - window
   * - ``u_history``
     - 0.21
     - 0.06
     - read words
   * - ``u_event_out``
     - 0.17
     - 0.17
     -
   * - hold buffers
     - 0.09
     - 0.12
     -
   * - other units
     - 0.47
     - 0.47
     -

In run 2, 1,325 flops still ran free and drew 1.6 mW. The largest groups are ``ev_data`` (128 flops, 0.16 mW), which is
cleared in every cycle without an event, and small state and port registers of under 0.05 mW each.

SRAM paths
----------

The gates take the place of the SRAMs' leaf buffers, so the macros are clocked as before. ``make macro-paths`` times
the worst path out of each read port into the register that takes the read word, and the worst setup and hold into
each SRAM, on the final netlist with the sign-off's extraction of each corner (release 1.0 from its own build,
release 1.1 from run 3).

.. list-table::
   :header-rows: 1

   * - SRAM
     - read word (register)
     - read word setup at SS, 1.0 / 1.1
     - input setup at SS, 1.0 / 1.1
     - input hold at FF, 1.0 / 1.1
     - clock arrival at SS, 1.0 / 1.1
   * - weight bank 0
     - ``weight_near``
     - +592.5 / +605.4 ps
     - +509.5 / +531.1 ps
     - +28.6 / +17.5 ps
     - 242.2 / 251.5 ps
   * - weight bank 1
     - ``weight_near``
     - +603.5 / +612.2 ps
     - +613.2 / +550.7 ps
     - +14.8 / +14.1 ps
     - 242.3 / 245.5 ps
   * - template store
     - ``operand_b_q``
     - +457.6 / +479.4 ps
     - +315.1 / +512.7 ps
     - +21.1 / +15.9 ps
     - 234.3 / 246.6 ps
   * - history bank even
     - ``rd_even_data``
     - +636.1 / +712.7 ps
     - +477.5 / +430.3 ps
     - +12.5 / +14.8 ps
     - 232.3 / 243.1 ps
   * - history bank odd
     - ``rd_odd_data``
     - +633.6 / +715.8 ps
     - +461.5 / +461.0 ps
     - +14.5 / +9.5 ps
     - 232.9 / 238.9 ps

The register mean at SS is 228.3 ps in 1.0 and 250.9 ps in 1.1, so the SRAMs are clocked 12 ps before to 1 ps after
it, as in 1.0 (6 to 14 ps after). Left as ``ICGx1``, the gates clocked the SRAMs 102 to 119 ps after the mean at SS
in the tree stage's report, and the layout needed 2,300 more hold buffers (run 1). Hold into the SRAMs stays the
tightest group at FF, as in 1.0, and every read word keeps over 450 ps of setup slack.

Layout levers
-------------

Each lever was built on run 2, before the pins were put back, and judged on its own sign-off power and slack run
against run 2's 22.21 mW.

.. list-table::
   :header-rows: 1

   * - lever
     - how
     - power
     - setup, hold
     - judged
   * - clock tree buffers
     - ``CLOCK_BUFFERS=BUFx8_ASAP7_75t_L`` instead of ``BUFx12``
     - 22.18 mW (-0.03)
     - +29.4, +8.8 ps
     - not taken. The tree's power is in its 80 ungated buffers' wires (1.27 mW) and the gated subtrees
       (0.92 mW), not in the buffers' size. A tree of ``BUFx4``, ``BUFx8`` and ``BUFx12`` overflowed global routing
       by 2 tracks and was not judged.
   * - hold buffers
     - ``HOLD_MARGIN=5`` instead of 10 ps: 5,642 hold buffers instead of 7,431
     - 22.20 mW (-0.01)
     - +31.7, +5.4 ps
     - not taken. All hold buffers together draw 0.11 mW, and the margin is needed at sign-off.
   * - threshold voltage
     - ``make vt-probe``: SLVT cells with setup slack above a margin go to LVT of the same footprint on the
       routed layout, 60 ps margin (6,075 swaps)
     - 22.06 mW (-0.15)
     - -133.8, +6.0 ps
     - not taken, setup fails
   * - threshold voltage
     - the same with a 200 ps margin (247 swaps)
     - 22.18 mW (-0.04)
     - +32.4, +6.6 ps
     - not taken. The SLVT cells leak 0.09 mW in all, so no swap can save more.

Routing
-------

The gated netlist routes with less margin than release 1.0's. Global routing stops its overflow rounds once every
overfull gcell edge has free tracks beyond the adjusted capacity, and the flow allows no overflow at all. With the
pins placed by the flow, the edges left over were mostly in front of the template store's pin edge, which was the
tightest spot in release 1.0 too. With release 1.0's pins they were at the inner corner of the north weight bank's
read window, where its wires turn south. The runs, each from synthesis with ``BUILD`` and the settings on the command
line:

.. list-table::
   :header-rows: 1

   * - pins
     - SRAM gates
     - template pin halo
     - weight bank pin halo
     - placement density
     - overflow, first route / after repair
   * - placed by the flow
     - ``ICGx1``
     - 2 um
     - 2 um
     - 0.58, 0.60, 0.62, 0.64
     - 8 / -, 2 / -, 1 / - (5 with each gate moved beside a register), 4 / -
   * - placed by the flow
     - ``ICGx1``
     - 2 um
     - 2 um
     - 0.66
     - 0 / 0 (run 1)
   * - placed by the flow
     - ``ICGx8DC``
     - 2 um
     - 2 um
     - 0.60, 0.62, 0.64, 0.66, 0.68
     - 6 / -, 1 / -, 1 / -, 0 / 1, 0 / 0
   * - placed by the flow
     - ``ICGx8DC``
     - 4 um
     - 2 um
     - 0.62, 0.64
     - 3 / -, 2 / -
   * - placed by the flow
     - ``ICGx8DC``
     - 6 um
     - 2 um
     - 0.66
     - 2 / -
   * - placed by the flow
     - ``ICGx8DC``
     - 4 um
     - 2 um
     - 0.66
     - 0 / 0 (run 2)
   * - release 1.0's
     - ``ICGx8DC``
     - 2 um
     - 2 um
     - 0.62, 0.66, 0.68
     - 2 / -, 4 / -, 2 / -
   * - release 1.0's
     - ``ICGx8DC``
     - 4 um
     - 2 um
     - 0.60, 0.64, 0.66, 0.68, 0.70
     - 2 / -, 4 / -, 10 / -, 4 / -, 5 / -
   * - release 1.0's
     - ``ICGx8DC``
     - 4 um
     - 4 um
     - 0.64, 0.66, 0.68
     - 11 / -, 3 / -, 1 / -
   * - release 1.0's
     - ``ICGx8DC``
     - 4 um
     - 4 um
     - 0.62
     - 0 / 0 (run 3, release 1.1)

There is no trend in the density. Setting the global router's round limit explicitly, which turns its early end off,
left the same 1 and 2 tracks. Run 3's detailed route ended with no violation. A later change that moves cells may
therefore need another look at these two spots, and the flow stops at global routing if it overflows.

Reproducing
-----------

``make signoff`` builds run 3 and signs it off. The breakdown is ``python3 scripts/power_breakdown.py
build/signoff/gigha_pur``, the duties come from ``make gating-sim`` and the SRAM paths from ``make macro-paths`` after
a sign-off. Runs 1 and 2 and the levers are the same targets with the settings above on make's command line, in a build
folder of their own (``BUILD=...``; run 2 is commit ``ce5b97b``), and ``signoff run signoff/gigha_pur.toml --only power,slack --out ...`` in a
checkout whose ``build/`` holds that layout. The threshold lever's layout is ``build/flow/vt_probe.def``, judged
with ``-D stage=vt_probe``.
