Power recovery
==============

Release 1.0 drew 37.7 mW in the workload run at TT. Most of it bought nothing: the SRAMs' Liberty views charge
their clock pins on every edge while the chip enables are set in 0.01 to 33% of cycles, and about 4,300 flops were
clocked in every cycle although the first 21,341 of the run's 31,965 cycles only configure the block. Release 1.1
gates the SRAM clocks by their chip enables and the idle register groups by their load enables
(``doc/plan.rst``, Power), and draws 22.2 mW in the same run, with the same window and the specified macro power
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

Power figures are in mW and slacks in ps. Run 1 is commit ``ce5b97b`` built with ``SRAM_CLOCK_GATE=ICGx1_ASAP7_75t_L
TEMPLATE_PIN_HALO=2.0``, which gives the same routed DEF as the first layout of the gated RTL (md5 ``db033375``).
Run 2 is the layout of release 1.1 (DEF md5 ``eb9c7f65``).

The SRAM clock gates took 12.2 mW of the SRAM views' 14.2 mW. The register gates took 2.5 mW of sequential power,
and with the stopped subtrees 0.5 mW of clock tree power. Other logic fell by 0.3 mW, since the gated registers'
outputs no longer toggle while idle. Leakage is unchanged: 0.64 mW of it is the SRAMs'.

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

What a gated SRAM still draws is its leakage (0.13 mW each) and the edges it is enabled for.

Units
-----

Registers and their named cells, by unit. Synthesis names most logic cells flat, so their power stands under "other
logic and repair" rather than in a unit.

.. list-table::
   :header-rows: 1

   * - part
     - 1.0, mW
     - 1.1, mW
     - gated in 1.1
   * - ``u_engine``
     - 3.65
     - 2.03
     - MAC lanes, activation broadcast, weight word
   * - clock tree and clock gates
     - 3.07
     - 2.53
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
     - 0.11
     -
   * - other units
     - 0.47
     - 0.47
     -

Of the flops, 1,325 still run free and draw 1.6 mW. The largest groups are ``ev_data`` (128 flops, 0.16 mW), which is
cleared in every cycle without an event, and small state and port registers of under 0.05 mW each.

SRAM paths
----------

The gates take the place of the SRAMs' leaf buffers, so the macros are clocked as before. ``make macro-paths`` times
the worst path out of each read port into the register that takes the read word, and the worst setup and hold into
each SRAM, on the final netlist with the sign-off's extraction of each corner (release 1.0 from its own build,
1.1 from run 2).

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
     - +592.5 / +639.8 ps
     - +509.5 / +564.6 ps
     - +28.6 / +13.9 ps
     - 242.2 / 234.9 ps
   * - weight bank 1
     - ``weight_near``
     - +603.5 / +625.5 ps
     - +613.2 / +570.3 ps
     - +14.8 / +18.2 ps
     - 242.3 / 229.7 ps
   * - template store
     - ``operand_b_q``
     - +457.6 / +464.0 ps
     - +315.1 / +446.2 ps
     - +21.1 / +22.6 ps
     - 234.3 / 238.5 ps
   * - history bank even
     - ``rd_even_data``
     - +636.1 / +700.6 ps
     - +477.5 / +423.3 ps
     - +12.5 / +17.4 ps
     - 232.3 / 229.2 ps
   * - history bank odd
     - ``rd_odd_data``
     - +633.6 / +687.9 ps
     - +461.5 / +428.4 ps
     - +14.5 / +17.2 ps
     - 232.9 / 237.5 ps

The register mean at SS is 228.3 ps in 1.0 and 235.5 ps in 1.1. Left as ``ICGx1``, the gates clocked the SRAMs 102
to 119 ps after the mean at SS in the tree stage's report, and the layout needed 2,300 more hold buffers (run 1).

Layout levers
-------------

Each lever was built on run 2 and judged on its own sign-off power and slack run.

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
overfull gcell edge has free tracks beyond the adjusted capacity, and the flow allows no overflow at all. The edges
left over were single tracks, mostly in front of the template store's pin edge, which was the tightest spot in
release 1.0 too. The runs, each from synthesis with ``BUILD`` and the settings on the command line:

.. list-table::
   :header-rows: 1

   * - SRAM gates
     - template pin halo
     - placement density
     - overflow, first route / after repair
   * - ``ICGx1``
     - 2 um
     - 0.58, 0.60, 0.62, 0.64
     - 8 / -, 2 / -, 1 / - (5 with each gate moved beside a register), 4 / -
   * - ``ICGx1``
     - 2 um
     - 0.66
     - 0 / 0 (run 1)
   * - ``ICGx8DC``
     - 2 um
     - 0.60, 0.62, 0.64, 0.66
     - 6 / -, 1 / -, 1 / -, 0 / 1
   * - ``ICGx8DC``
     - 2 um
     - 0.68
     - 0 / 0
   * - ``ICGx8DC``
     - 4 um
     - 0.62, 0.64
     - 3 / -, 2 / -
   * - ``ICGx8DC``
     - 6 um
     - 0.66
     - 2 / -
   * - ``ICGx8DC``
     - 4 um
     - 0.66
     - 0 / 0 (run 2, release 1.1)

There is no trend in the density. Setting the global router's round limit explicitly, which turns its early end off,
left the same 1 and 2 tracks. Run 2's detailed route ended with no violation. A later change that moves cells may
therefore need another look at this spot, and the flow stops at global routing if it overflows.

Reproducing
-----------

``make signoff`` builds run 2 and signs it off. The breakdown is ``python3 scripts/power_breakdown.py
build/signoff/gigha_pur``, the duties come from ``make gating-sim`` and the SRAM paths from ``make macro-paths`` after
a sign-off. Run 1 and the levers are the same targets with the settings above on make's command line, in a build
folder of their own (``BUILD=...``), and ``signoff run signoff/gigha_pur.toml --only power,slack --out ...`` in a
checkout whose ``build/`` holds that layout. The threshold lever's layout is ``build/flow/vt_probe.def``, judged
with ``-D stage=vt_probe``.
