Power recovery
==============

Release 1.0 drew 37.7 mW in the workload run at TT. Most of it bought nothing: the SRAMs' Liberty views charge
their clock pins on every edge while the chip enables are set in 0.01 to 33% of cycles, and about 4,300 flops were
clocked in every cycle although the first 21,341 of the run's 31,965 cycles only configure the block. Release 1.1
gates the SRAM clocks by their chip enables and the idle register groups by their load enables
(``doc/plan.rst``, Power), and draws 22.3 mW in the same run, with the same window and the specified macro power
still counted. The target was 26.0 mW or less.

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
