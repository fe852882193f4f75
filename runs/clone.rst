Register cloning
================

The stage ``9_clone`` (``flow/clone.tcl``) clones high-fanout registers from placed timing. It takes the placed
database, finds the registers that start a clk path within 100 ps of failing and reach more than 64 loads through
their buffer trees, removes each buffer tree, splits the loads by location into groups of at most 256, places a
copy at each group's centroid and lets repair rebuffer the smaller trees. Each copy is put into the scan chain right
after its original, so the chains stay whole and only grow. The figures below come from the run of commit
``5b52a11`` plus this stage, with the outline frozen at 248.4 x 124.2 um.

Before and after
----------------

Slack is at SS with ideal clocks and placement parasitics, for the worst path from and to each register.

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - copies
     - slack from, before
     - after
     - slack to, before
     - after
   * - ``u_engine.acc_first``
     - 1,600
     - 7
     - 25.3 ps
     - 49.5 ps
     - 655.6 ps
     - 539.7 ps
   * - ``u_conv_front.product_first_q``
     - 297
     - 2
     - 32.8 ps
     - 31.3 ps
     - 769.8 ps
     - 749.8 ps
   * - ``u_engine.sum_four``
     - 504
     - 2
     - 32.0 ps
     - 48.3 ps
     - 633.7 ps
     - 580.2 ps
   * - ``u_engine.sum_layer[4]``
     - 512
     - 2
     - 45.1 ps
     - 48.4 ps
     - 683.7 ps
     - 596.2 ps
   * - ``u_fitter.rebuild_shift_q[2]``
     - 513
     - 3
     - 51.7 ps
     - 64.4 ps
     - 621.3 ps
     - 595.2 ps
   * - ``u_fitter.rebuild_shift_q[3]``
     - 568
     - 3
     - 55.6 ps
     - 53.2 ps
     - 628.0 ps
     - 619.3 ps
   * - ``u_fitter.rebuild_shift_q[4]``
     - 572
     - 3
     - 54.7 ps
     - 52.0 ps
     - 628.3 ps
     - 617.8 ps
   * - ``u_fitter.step_q[6]``
     - 197
     - 2
     - 59.3 ps
     - 45.3 ps
     - 502.6 ps
     - 475.0 ps
   * - ``u_engine.seed_layer[0]``
     - 158
     - 2
     - 91.3 ps
     - 88.0 ps
     - 619.5 ps
     - 623.8 ps

The placed worst setup slack went from +25.4 ps to +31.3 ps (TNS 0 before and after). The worst path before was
the one the plan expected, ``acc_first`` through five repair buffers into a lane accumulator::

    Startpoint: u_engine.acc_first$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_engine.u_lane[11].u_mac.acc[30]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
              25.35   slack (MET)

After cloning, the same endpoint has +32.8 ps. A few registers lose some slack from their own launch, because
repair rebuilds their smaller trees with smaller buffers, but every one of them stays above the block's worst path.

Repair to the placed slack
--------------------------

With the weight banks moved flush to the west edge (``runs/congestion.rst``), the same stage cloned seven registers
into 15 copies, but the placed worst slack fell from +33.9 ps to +25.8 ps, and five of the seven registers launched
worse paths than before (``u_engine.acc_first`` +56.8 to +33.0 ps, ``u_conv_front.product_first_q`` +95.4 to
+32.5 ps). Repair rebuilt the copies' trees with smaller buffers, and since every path still met timing,
``repair_timing`` had nothing to repair and left them so. The stage now repairs with a setup margin equal to the
worst slack that placement had, so that cloning never hands the clock tree a worse placement than it got:

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - copies
     - slack from, before
     - after, no margin
     - after, with margin
   * - ``u_engine.acc_first``
     - 1,594
     - 7
     - 56.8 ps
     - 33.0 ps
     - 62.5 ps
   * - ``u_fitter.rebuild_shift_q[4]``
     - 572
     - 3
     - 60.8 ps
     - 66.3 ps
     - 80.1 ps
   * - ``u_engine.sum_layer[4]``
     - 512
     - 2
     - 52.9 ps
     - 49.1 ps
     - 59.1 ps
   * - ``u_engine.sum_four``
     - 504
     - 2
     - 50.5 ps
     - 29.6 ps
     - 55.3 ps
   * - ``u_fitter.rebuild_shift_q[1]``
     - 558
     - 3
     - 74.0 ps
     - 70.1 ps
     - 95.6 ps
   * - ``u_fitter.rebuild_shift_q[3]``
     - 568
     - 3
     - 73.6 ps
     - 70.3 ps
     - 83.5 ps
   * - ``u_conv_front.product_first_q``
     - 297
     - 2
     - 95.4 ps
     - 32.5 ps
     - 54.3 ps

With the margin the placed worst slack went from +33.9 ps to +51.9 ps, and the layout ended with +23.5 ps of setup
and +8.6 ps of hold at FF on extracted wires, against +18.5 ps and +7.9 ps without it. Cell area grew 0.6%
(16,416 to 16,523 um2 routed), and global routing still had no overflow. Only ``product_first_q`` still launches
worse paths after cloning, 54.3 ps against 95.4 ps, which stays above the block's worst path. On the cloned netlist
of this layout ``make equivalence-clone`` folded the 15 copies of 7 registers and the checker ended EQUIVALENT in
23 s, and ``make equivalence-clone-fails`` passed, with both broken copies reported.

What failed on the way
----------------------

The first cloned pass also cloned the requantization shift ``u_engine.requant_shift[3]`` and ``[4]`` (782 and 619
loads). On that layout the sign-off's ``rtl`` check failed::

    FAIL  rtl          6 of 7 items passed, 970 s
            fail random: 8 differences from the RTL in 64 random runs of 20000 cycles: u_engine.act_broadcast[16]
            in cycle 0, u_engine.act_broadcast[17] in cycle 0, ...

The broadcast registers take the requantized result through the shift, and the random runs started the shift's
copies from other states than the original, so they differed in cycle 0 only. The ``equiv`` check of the same
netlist against the synthesized one passed. We keep the shift single, which costs nothing at the routed layout
(+23.0 ps extracted setup).

Equivalence
-----------

The equivalence tool proves the placed netlist before cloning equal to the RTL (``make equivalence``, about 30 s,
run in CI). On the netlist of the first cloned pass it ended INCONCLUSIVE after its search budget: it paired none of
the copies with their originals and left 3,102 compare points unproved. The cloned layout's equivalence therefore rests on the sign-off's
``equiv`` check (final netlist against synthesis, which handles cloned registers) and its ``rtl`` check (against
the RTL), both on the routed layout. No proof by the equivalence tool of the cloned netlist existed then; the next
section gives one.

Equivalence after cloning
-------------------------

``make equivalence-clone`` proves the cloned netlist ``build/flow/9_clone.v`` equal to the RTL: it checks that every
copy takes its original's clock, data and scan enable, folds each copy onto its original, and proves the folded
netlist with the job of ``make equivalence``. ``make equivalence-clone-fails`` breaks one copy in two ways and
passes only if the check reports each. The runs below are on the pass with 17 copies of 9 registers (stamp
``9_clone.md5`` ``8dbdbb62``, netlist sha256 ``ed162db423f2``; ``8_place.v`` ``740fa8555087``), on copies of the
build's files, 4 threads for the equivalence checker:

.. list-table::
   :header-rows: 1

   * - command
     - result
     - time
   * - ``make equivalence-clone``
     - 17 copies of 9 registers checked and folded; EQUIVALENT (exit 0)
     - 27 s (24 s in the checker)
   * - ``make equivalence-clone-fails``
     - copy ``u_engine.acc_first$_DFF_P__clone1`` with ``D`` tied to ``_044571_``: refused by the folding
       (``takes D from _044571_, its original ... from _048855_``); its first load (``load_slew7478/A``) moved to
       ``_000003_``: NOT-EQUIVALENT (exit 1), first difference at ``u_history.u_hist_even.u_macro.addr_in[1]``
     - 86 s (82 s in the second check)

What is proved, and what is assumed. The checker proves the folded netlist equal to the RTL under the assumptions of
``make equivalence``: ``scan_en`` held at 0, the scan outputs left out, glitches on clocks and resets not looked for,
the tap cells dropped and the SRAMs compared at their pins; each power-up of the folded netlist acts as one of the
RTL. The folding step (``scripts/fold_copies.py``) adds that each copy is a scan flop on the same ``CLK``, ``D`` and
``SE`` nets as its original, traced through buffers; its ``SI`` pin, on the scan path, is not compared. With the
scan enable off, a copy therefore loads its original's value at every clock edge, and the cloned netlist acts as
the folded one from the first edge on, or from any power-up in which each copy holds its original's value. Before
the first edge a copy may hold another value: that is what the random runs of the first cloned pass saw in
cycle 0. That step rests on the script and on the kit's Liberty files, in which every ``SDFH`` size has the same
next-state function, not on the checker.

The copies are read from ``build/flow/reports/9_clone_registers.txt`` (a copy of ``X`` is ``X_cloneN``), so a new
pass with other copies needs no change; a copy that the report names and the netlist lacks, or the reverse, fails
the target.

Three attempts came first, each without a proof.

**1. The cloned netlist against the placed netlist before cloning.** The equivalence checker's help lists no key
that pairs registers. Its hints (``.lec`` files) have ``map``, ``inv`` and ``start`` lines over storage cells, but
every way of naming a register in them was refused (``map B:u_engine.acc_first$_DFF_P__clone1 = ...`` and forms with
escapes, quotes, brackets and ``$``: ``the character '.'``, ``B is not defined``), and the pages that describe them
are not installed. Asked what stays open (``open`` on the RTL job, 4 min), it lists the 17 copies as storage cells
"with no partner, in no map or inv line". Jobs with ``8_place.v`` as golden and ``9_clone.v`` as candidate, both
without ``scan_out``, the kit's libraries, both clocks, ``control_rule: off``, ``constants: {scan_en: 0}``, tap
cells ignored, ``budget_wall_s`` 900 to 1200:

- ``mode: settled``: INCONCLUSIVE (exit 2) in 62 s; the copies are "registers without partner (merged)", "no
  relation between the registers was found".
- ``mode: settled``, ``settle_ticks: 1``, ``search: moved``: INCONCLUSIVE in 9 s; "22941 registers have no
  partner".
- ``mode: reset``, ``reset: {rst_n: 0, hresetn: 0}``, ``reset_cycles: 2``, ``unset_registers: coupled``:
  INCONCLUSIVE after 11 min (the search's share ran out at 670 s); 2,849 points rest on the copies.
- ``mode: replace`` with the same reset and ``unset_registers: chosen_after_reset``: the same, 11 min.

**2. The cloned netlist against the RTL with options the first run lacked.** The job of ``make equivalence``
(reference without ``scan_out``, the synthesis stages as hints, ``budget_wall_s: 1200``), three runs side by side:

- ``mode: settled`` (registers may be merged or copied): INCONCLUSIVE after 15 min; 1,176 points rest on registers
  without partner, the data of ``u_sample_in.valid_q``, ``data_q`` and 11 more are not decided, and the synthesis
  stages did not serve (``ladder: budget-exhausted: 47604 compare points are not decided``).
- ``mode: replace``, ``reset: {rst_n: 0, hresetn: 0}``, ``reset_cycles: 2``: INCONCLUSIVE after 18 min (search
  share used up at 1,097 s); the copies have no reset, and it proposes ``unset_registers: chosen_after_reset``.
- ``mode: reset`` with the same reset and ``unset_registers: coupled``: INCONCLUSIVE after 18 min.

Of the first run, in mode ``replace`` without a reset, the checker said that without a reset the candidate may
start in a state that the RTL lacks: a copy can power up unlike its original.

**3. Yosys 0.69 and ABC (``yosys-abc``), cloned against placed netlist.** Cell functions from the kit's Liberty
files, the SRAMs as boxes whose pins become ports (``expose -evert``), the clock gates from
``tb/models/ICGx1_ASAP7_75t_L.v``, tap cells deleted, ``scan_out`` removed as above, ``scan_en`` tied to 0 before
flattening, every register starting at 0 (``setundef -init -zero``), so copies start like their originals::

    read_liberty -lib <the three SRAM .lib>
    read_liberty -ignore_miss_func <the ten LVT and SLVT SS .lib of the flow>
    read_verilog -overwrite -sv tb/models/ICGx1_ASAP7_75t_L.v
    read_verilog gold.v; rename gigha_pur gold; read_verilog gate.v; rename gigha_pur gate
    delete gold/t:TAPCELL* gate/t:TAPCELL*; hierarchy -check; proc
    delete -port gold/scan_en gate/scan_en; cd gold; connect -set scan_en 1'b0; cd gate; connect -set scan_en 1'b0; cd
    flatten -noscopeinfo gold gate; expose -evert gold/t:fakeram* gate/t:fakeram*; opt_clean -purge gold gate
    miter -equiv -flatten gold gate miter; hierarchy -top miter
    clk2fflogic    # or: formalff -declockgate; opt_clean; formalff -clk2ff
    setundef -init -zero; dffunmap; techmap; aigmap; opt_clean -purge; write_aiger -zinit seq.aig

- Exact clocks (``clk2fflogic``, both clocks free inputs): 70,323 latches, 948,272 AND nodes, 2.5 min to write.
  ``dprove``: no difference in 9 frames (65 s), no answer in 20 min. ``&scorr``: 30,181 latches left (75 s); with
  ``-F 2`` 30,702 (2 min), ``-F 4`` 34,871 (4 min); the output stays open.
- One global clock (``formalff -declockgate`` turns each clock gate into its flops' enable, ``-clk2ff`` lets both
  clocks tick together): 23,301 latches, 757,782 AND nodes. ``bmc3``: no difference in 19 frames (15 min).
  ``&scorr -C 5000``: 15,883 latches left (3 min); it proved only 6,211 of the 11,642 register pairs, and the 5,431
  others are mostly arithmetic (MAC accumulators 1,024, fitter products 528, group sums 512, MAC products 480),
  where its SAT calls ran out. ``-C 100000`` and ``dsec`` on one file per design had no answer in 25 min.

Two false results on the way, both from the set-up: ``dsec`` given the miter alone compares it with the file it was
read from, itself, and says "Networks are equivalent" in 62 s; and ``connect -set scan_en`` after ``flatten``
leaves the scan enables of the flops undriven, so the chains shift and the lengthened chains of the cloned netlist
give a difference in frame 7 (``u_regs.wt_wdata[201]`` into ``u_engine.u_wbank0.u_macro.wd_in[201]``).

The best of the three is the BMC: no difference within 19 cycles of one clock, which bounds but does not prove. What
limits them is the same in each: the copies' extra registers leave the checker with no register pairing it can
find or be given, and ABC's induction cannot close the arithmetic without one. Folding the copies gives the pairing
back, and the checker then proves the netlist as fast as the placed one.

Release 2.0
-----------

Release 2.0's layout (routed DEF md5 ``f4a09762``) clones again from its own placed timing, with the same rules.
The placed worst slack at SS with ideal clocks was +30.9 ps before the stage and +53.2 ps after it, and 8 of the
83 registers within 100 ps of failing were cloned (``build/flow/reports/9_clone_registers.txt``):

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - copies
     - slack from, before
     - after
     - slack to, before
     - after
   * - ``u_conv_front.product_first_q``
     - 297
     - 2
     - 37.3 ps
     - 54.4 ps
     - 764.9 ps
     - 752.5 ps
   * - ``u_fitter.rebuild_shift_q[2]``
     - 437
     - 2
     - 65.0 ps
     - 83.0 ps
     - 596.3 ps
     - 499.7 ps
   * - ``u_engine.acc_first``
     - 1,652
     - 7
     - 65.9 ps
     - 80.6 ps
     - 709.1 ps
     - 636.8 ps
   * - ``u_fitter.rebuild_shift_q[4]``
     - 567
     - 3
     - 66.0 ps
     - 70.9 ps
     - 595.5 ps
     - 508.7 ps
   * - ``u_fitter.rebuild_shift_q[1]``
     - 497
     - 2
     - 71.5 ps
     - 83.1 ps
     - 594.5 ps
     - 495.2 ps
   * - ``u_fitter.step_q[6]``
     - 167
     - 2
     - 71.9 ps
     - 71.2 ps
     - 567.8 ps
     - 533.8 ps
   * - ``u_fitter.rebuild_shift_q[3]``
     - 526
     - 3
     - 67.0 ps
     - 73.0 ps
     - 596.6 ps
     - 509.1 ps
   * - ``u_fitter.step_q[3]``
     - 205
     - 2
     - 73.9 ps
     - 86.7 ps
     - 512.2 ps
     - 480.4 ps

The copies join the chain after their original in this stage, as before, and the tree stage then stitches every
chain again by clock leaf (``doc/plan.rst``, Scan order), so in the routed netlist a copy sits wherever its leaf
puts it. The folding check of ``make equivalence-clone`` pairs copies by their clock, data and scan enable, not by
their place on a chain, so it is unchanged. ``make equivalence-clone`` proves the cloned netlist of release 2.0
equal to the RTL, and ``make equivalence-clone-fails`` rejects both broken copies (CI and the release run,
``runs/signoff.rst``).

Release 3.0
-----------

Release 3.0's layout (routed DEF md5 ``af7afd82``) clones from its own placed timing at 908 ps, with the same rules.
The placed worst slack at SS with ideal clocks was +27.1 ps before the stage and +44.9 ps after it, and 10 registers
were cloned (``build/flow/reports/9_clone_registers.txt``):

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - copies
     - slack from, before
     - after
     - slack to, before
     - after
   * - ``u_conv_front.product_first_q``
     - 297
     - 2
     - 28.8 ps
     - 52.6 ps
     - 697.1 ps
     - 667.4 ps
   * - ``u_fitter.step_q[6]``
     - 137
     - 2
     - 37.5 ps
     - 55.7 ps
     - 518.4 ps
     - 467.0 ps
   * - ``u_engine.sum_four``
     - 504
     - 2
     - 33.7 ps
     - 50.5 ps
     - 594.5 ps
     - 583.7 ps
   * - ``u_fitter.rebuild_shift_q[4]``
     - 651
     - 3
     - 39.8 ps
     - 51.0 ps
     - 499.3 ps
     - 470.6 ps
   * - ``u_engine.acc_first``
     - 1,681
     - 7
     - 40.7 ps
     - 52.9 ps
     - 606.2 ps
     - 515.3 ps
   * - ``u_engine.sum_layer[4]``
     - 510
     - 2
     - 38.6 ps
     - 52.1 ps
     - 597.5 ps
     - 584.0 ps
   * - ``u_fitter.rebuild_shift_q[1]``
     - 451
     - 2
     - 41.8 ps
     - 59.4 ps
     - 498.5 ps
     - 472.0 ps
   * - ``u_fitter.rebuild_shift_q[3]``
     - 635
     - 3
     - 48.4 ps
     - 59.3 ps
     - 505.9 ps
     - 473.4 ps
   * - ``u_engine.seed_layer[0]``
     - 135
     - 2
     - 52.8 ps
     - 66.0 ps
     - 603.3 ps
     - 595.9 ps
   * - ``u_engine.seed_layer[4]``
     - 102
     - 2
     - 56.9 ps
     - 64.1 ps
     - 607.6 ps
     - 599.3 ps

The copies go onto the chains by clock leaf in the tree stage as before. ``make equivalence-clone`` proves the cloned
netlist equal to the RTL after folding the copies, and ``make equivalence-clone-fails`` rejects both broken copies,
in CI and in the release run (``runs/signoff.rst``, Release 3.0).

Strip derivative
----------------

The strip of release 3.1 (``make PART=strip``, built in ``build/strip`` at placement seed 2, routed DEF md5
``72c0a2a6``) clones from its own placed timing at 1,000 ps, with the same rules. The placed worst slack at SS with
ideal clocks was +27.0 ps before the stage and +48.9 ps after it, and 10 of the 86 near-critical registers were
cloned (``build/strip/reports/9_clone_registers.txt`` and ``9_clone_slack.txt``):

.. list-table::
   :header-rows: 1

   * - register
     - loads
     - copies
     - slack from, before
     - after
     - slack to, before
     - after
   * - ``u_conv_front.product_first_q``
     - 297
     - 2
     - 33.4 ps
     - 57.4 ps
     - 788.2 ps
     - 764.8 ps
   * - ``u_engine.sum_four``
     - 504
     - 2
     - 43.3 ps
     - 55.4 ps
     - 605.1 ps
     - 592.2 ps
   * - ``u_engine.acc_first``
     - 1,646
     - 7
     - 53.8 ps
     - 62.4 ps
     - 671.5 ps
     - 632.4 ps
   * - ``u_fitter.step_q[6]``
     - 198
     - 2
     - 54.6 ps
     - 60.3 ps
     - 565.8 ps
     - 543.1 ps
   * - ``u_fitter.rebuild_shift_q[4]``
     - 578
     - 3
     - 59.6 ps
     - 68.7 ps
     - 572.8 ps
     - 502.0 ps
   * - ``u_fitter.rebuild_shift_q[2]``
     - 442
     - 2
     - 63.0 ps
     - 62.3 ps
     - 574.1 ps
     - 528.4 ps
   * - ``u_fitter.rebuild_shift_q[1]``
     - 536
     - 3
     - 59.5 ps
     - 72.2 ps
     - 571.6 ps
     - 521.1 ps
   * - ``u_engine.seed_layer[0]``
     - 155
     - 2
     - 80.3 ps
     - 92.3 ps
     - 677.4 ps
     - 696.3 ps
   * - ``u_engine.seed_layer[3]``
     - 135
     - 2
     - 90.7 ps
     - 79.3 ps
     - 615.4 ps
     - 613.1 ps
   * - ``u_engine.sum_layer[4]``
     - 510
     - 2
     - 53.7 ps
     - 60.2 ps
     - 619.0 ps
     - 630.3 ps

The three registers that the specification expects the longer lane array to need split (``acc_first``,
``sum_four`` and ``sum_layer[4]``, Gigha-PUR channel specification, Lane array and broadcasts) are all among them.
Against release 3.0 the list takes ``rebuild_shift_q[2]`` and ``seed_layer[3]`` in place of ``rebuild_shift_q[3]``
and ``seed_layer[4]``, and ``rebuild_shift_q[1]`` gets three copies. Two registers (``rebuild_shift_q[2]`` and
``seed_layer[3]``) leave the stage with a little less slack of their own than they had, and both keep more than
+60 ps.

The copies go onto the chains by clock leaf in the tree stage, and the strip's sign-off checks run ``make
equivalence-clone`` and ``make equivalence-clone-fails`` on its build as they do for release 3.0.
