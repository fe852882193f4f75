Design review
=============

The plan was reviewed twice against the requirements by working concrete cases through it. The first review (R1 to
R11) came before any design work. The second (S1 to S5) came later and was read against the design as it stood. The
plan of release 1.3's ECO had a review of its own (E1 to E12), and so did the plan of release 2.0 (V1 to V11), the
plan of ECO 2 for release 2.1 (W1 to W8), the plan of release 3.0's speed grade (X1 to X11) and the plan of the strip
derivative (Y1 to Y10). Each row gives the failing case, its severity, the fix or the reason for none, and the bench
run or flow run that covers it. Bench runs are named as in ``design.json`` (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two accepted pulses of one cell on one 64-bit port put slot 1 at ``t0 + 353``, and a latency figure taken on
       slot 0 hides it.
     - high
     - Two event lanes, both at ``t0 + 352``. The bench times every word at its own strobe.
     - ``pileup`` (both candidates accepted in many cells, latency per word)
   * - R2
     - Two equal pulses 8 samples apart in one cell: each window holds the other pulse, every fit is biased and
       every residual flag is set.
     - high
     - The previous cell's rebuilt pulses are subtracted from both windows and slot 0's from slot 1's before the
       fit. Each residual is taken against every known pulse. Pulses of the next cell stay out, as the
       specification states.
     - ``pileup`` (two pulses in one cell and across a cell edge, bit-exact against the model)
   * - R3
     - A swap request reaching the core at cycle 57 finds parameter words already read from the old bank, and
       conv6 of the last old cell is requantized with the new shift.
     - high
     - The request is sampled at period cycle 51. Each layer switches when the first new cell reaches it, the
       parameters follow their layer, the transition flag marks the mixed cells, and AHB-Lite stays off both banks
       until the swap ends.
     - ``swap`` (requests at several period positions, networks A and B, bit-exact)
   * - R4
     - All 256 read pins of a bank lie in 12.3 um of its edge, so lanes at the ends of the array are 40 to 90 um
       from their bytes.
     - medium
     - Banks oriented R180 and MY with their pin windows meeting at mid-height, a strip for read registers and the
       bank mux, and a second weight register in the middle of the array.
     - placed timing of the weight path and the congestion map, in ``runs/``
   * - R5
     - A fabric reset clears the crossing's held address and data while the core still uses them, so the core writes
       0 to address 0, or an old acknowledge ends the next transfer.
     - high
     - Payload registers without reset, copied by the core when it takes the request. After a reset the hclk side
       raises no request until acknowledge and core busy read low.
     - ``fabric_reset``, ``core_reset`` (each reset during a held transfer, access in the first cycle after it)
   * - R6
     - A synchronized ``hresetn`` keeps the slave in reset two edges after release, so it answers OKAY and takes
       nothing.
     - high
     - ``hresetn`` is the hclk domain's own synchronous reset. Only its copy to ``clk`` is synchronized.
     - ``fabric_reset`` (transfer in the first cycle after ``hresetn`` rises)
   * - R7
     - A 2 ns ``rst_n`` pulse falls between hclk edges, the core repeats the held write into the wrong bank and the
       master gets OKAY.
     - medium
     - Internal core reset stretched to 16 cycles. The slave drops its request when it sees the core reset, and the
       core acts only on a request that it first saw low. ERROR during a core reset means the transfer may or may
       not have happened.
     - ``short_reset`` (one-cycle ``rst_n`` pulse mid-transfer)
   * - R8
     - Software loads bank 1, swaps and sets ``RUN``, and cells still resting on bank 0 leave with unknown
       confidences.
     - medium
     - The picker opens 512 cycles after ``RUN`` is set, and software sets ``RUN`` once the status shows the loaded
       network.
     - ``run_after_swap``, and the four-state reset simulation of the netlist
   * - R9
     - The planned area figures disagree, and a column of three small macros is 105.6 um tall.
     - high
     - Area derived at 0.13 um2 per cell plus 20% growth. History banks side by side facing the fitter, the template
       store on one of them, 63.6 um tall.
     - first synthesis count and placed utilization in ``runs/``
   * - R10
     - A throughput figure counted over the whole workload includes pipeline fill and reads 483 MSa/s.
     - medium
     - The figure is taken in steady state between the first and last event words.
     - ``workload`` (``FIGURE throughput_msps``)
   * - R11
     - The locked cell limit of 100,000 lets a netlist of 150,000 cells pass the size check.
     - medium
     - None. The limit is a ceiling at twice the estimate, and the synthesized count is recorded against 50,000.
     - first synthesis record in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``rst_n`` has no timing budget, so 16 instances released by one edge can end their internal resets one cycle
       apart. One channel takes the first sample and its neighbour misses it, and their stamps differ by one sample.
     - high
     - The specification now requires ``s_valid`` to stay low for 24 cycles after ``rst_n`` rises and to start in
       the same cycle on every channel. Sample 0 is the first valid, so every channel counts from the same cycle.
     - ``core_reset`` (sample stream restarted exactly 24 cycles after ``rst_n`` rises, stamps from sample 0), and a
       bench assertion that its own stimulus keeps ``s_valid`` low for those 24 cycles
   * - S2
     - With the ADC still off, software loads the shadow bank and swaps. No period runs, the swap never ends, and
       the next weight access waits for ever.
     - high
     - Before the timeline has started, a swap is taken at once for every layer, so nothing waits.
     - ``early_swap`` (load and swap with no samples)
   * - S3
     - Cells ``n-3`` to ``n-1`` read activations of the new network through the look-ahead but carry no transition
       flag.
     - high
     - The transition flag covers cells ``n-3`` to ``n+2``.
     - ``swap`` (networks A and B, flags checked bit-exactly)
   * - S4
     - After a fabric reset the cleared synchronizers read acknowledge and busy low, a new read's request rises, and
       the core's late acknowledge of an old weight write ends it with stale data.
     - high
     - After ``hresetn`` rises the slave waits at least four hclk edges before it raises a request, and only then
       tests the synchronized acknowledge and busy levels.
     - ``fabric_reset`` (``hresetn`` while a weight commit waits for a swap, register read in the first cycle after
       it, the commit read back once from the right bank)
   * - S5
     - A second swap request one period after the first makes layers that share a parameter word load the wrong
       fields, and reopens a bank that conv6 still reads.
     - high
     - A request that arrives during a swap stays pending and is sampled only after the swap has ended.
     - ``early_swap`` (second request one period after a swap under traffic)

Power review
------------

The power section of ``doc/plan.rst`` was reviewed once, before its layout was built, by a reader new to the design.
The reader worked cases through the RTL with the gates in place and the SRAM models, timed the routed layout of
release 1.0 with its parasitics, and ran the bench on copies of the RTL. Each row gives the failing case, the fix as
built and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The SRAM gates are instantiated as ``ICGx1``, and the tree stage takes them off the clock net for the build,
       so nothing sizes them. At the 27.5 fF of a macro clock pin and its wire, ``ICGx1`` gives 325 ps of slew at SS
       and clocks the macro about 117 ps late. A first layout built so placed 9,754 hold buffers and clocked the
       macros 102 to 119 ps after the registers' mean at SS.
     - high
     - The tree stage gives each SRAM gate the drive of the leaf buffer it replaces (``SRAM_CLOCK_GATE``,
       ``ICGx8DC_ASAP7_75t_L``: 35 ps and 45 ps of slew at SS). The macros are then clocked within 11 ps of the mean in
       the tree stage of release 1.1.
     - The tree stage's report of each SRAM's clock arrival against the mean (``10_cts_port_skew.txt``), the
       sign-off's ``clocks``, ``electrical`` and hold ``slack``, and the hold buffer count in ``runs/power.rst``.
   * - P2
     - Had ``sum_q`` gone behind the baseline window's gate, its synchronous clear would need the gate open during
       reset, which an accepted sample opens only on some phases. A core reset one cycle later than the bench's
       ``core_reset`` then left the old sum in the window and failed with 46 mismatches.
     - high
     - Only ``window_q`` (no reset) is gated. A gate in front of registers with a synchronous reset has the reset
       in its enable, as ``u_conv2_gate``, ``u_conv3_gate`` and ``u_conv5_gate`` do.
     - ``core_reset``, and the reader's run of the phase-shifted reset on the gated RTL, which passed (not committed
       as a case, since the bench is locked).
   * - P3
     - Had ``round_q`` joined the conv1 capture gate, it would hold the previous cell's rounding term, and the first
       cell of a new network would requantize with the old shift. ``run_after_swap`` fails so. The swap cases carry
       the same shifts in both networks, and only ``core_reset`` swaps under traffic to another conv1 shift.
     - low
     - ``round_q`` stays on the free clock.
     - ``run_after_swap``, and the ``swap_shift`` case, whose networks differ in every shift, with
       ``make swap-shift-sim`` and ``make swap-shift-sim-fails`` (a copy whose first new cell takes the old bank's
       conv1 shift fails it).
   * - P4
     - A gated SRAM holds its last read word instead of showing an unknown word after an idle edge, so a register
       that sampled a read port one cycle late would take a stale word, which the bench no longer sees.
     - low
     - None for the function: every read register is loaded in the cycle after its macro's read. The gating test
       restores the check by forcing each SRAM's read data unknown after every edge without an access.
     - ``make gating-sim`` (every bench run with the read data poisoned after idle edges) and
       ``make gating-sim-fails`` (a read register that loads one cycle late).

The reader found the remaining cases safe. No macro access is lost, because each gate latches the macro's own chip
enable while the clock is low and passes the edge at which the macro samples it, also for the first read after a
swap, the side read of word 62 and the parameter refresh before the start. The ``started`` enables are safe, since
before the first sample no layer is seeded, summed or stored and the results wait for six periods of warm-up. Every
gate is open in scan shift, and the SRAMs' chip and write enables stay low there, so the chains shift and the SRAM
contents stay. The port registers stay within the port skew, since the gated groups sit within a few ps of the mean
arrival. The reader also found the enables' setup shorter than the plan stated, because a gate is clocked ahead of
the registers; the enable paths kept over 350 ps in release 1.0.

Streaming power review
----------------------

The section "Power at the operating point" of the channel specification and its RTL (lane groups, gates on idle
load enables and ``fit_live``) were reviewed by a reader new to the design before the layout was signed off. The
reader ran release 1.1's RTL and the gated RTL side by side on every case, comparing every output in every cycle,
ran the bench from random and all-ones start states on the RTL and on a synthesized netlist, wrote two cases with the
model, and ran copies of the RTL with single enables broken. No output of the gated RTL differed from release 1.1's
in any cycle of the 15 cases.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The sign-off's surviving ``load_taps`` mutant now lies on line 359 of the fitter, and ``make mutant-proof``
       stops at once because its copy script looks for it on line 350. With the line moved by hand, the bounded
       base case fails at step 7, because the harness drives ``res_valid`` and ``accept`` freely and ``fit_live``
       now stops the multiplier's clock part-way through a fit. With ``res_valid`` once in 64 cycles and never
       during a fit, and ``accept`` held as the picker holds it, the base case passes (117 s) and fails the
       ``held-at-0`` copy at step 10, but the induction step leaves 608 of 8,986 points unproven, all of them
       residual registers of the validator. An unbounded run then finds a 22-cycle trace: a core reset at fit
       step 6 leaves the mutant's product register different, and the next cell, which has no accepted
       candidate, never reloads it, so that cell's residuals differ. The event words mask them, so the ports stay
       equal, but the fitter's and validator's outputs are no longer a compare point that can prove the mutant.
     - medium
     - The harness finds the mutant by its text, drives ``res_valid`` and ``accept`` as the engine and picker do,
       compares ``rd_live`` too, and compares the event words (with the event output and its strobes) in place of
       the residual flags and registers. Until that proof runs, the verification notes give the mutant as a
       survivor argued harmless, not proved.
     - Closed. The harness now does all of the fix, and ``make environment-sim`` checks its assumptions on
       ``res_valid`` and ``accept`` in every bench case. ``make mutant-proof`` passes. Its induction step proves
       every pair but the event words' residual flags (``ev_data[63]``, ``ev_data[127]``), and a flag step proves
       those by k-induction, with lemmas on the rounding terms, products and residual registers of both designs
       (``doc/verification.rst``, Mutants). ``make mutant-proof-fails`` finds the ``held-at-0`` copy at step 10
   * - Q2
     - No case accepts candidate 1 alone. The networks give candidate 0 the higher confidence in all but 3 cells of
       the bench cases, none of which takes candidate 1 alone, so lane 1 leaves only beside lane 0 in all 13 cases. A
       fitter whose ``fit_live`` takes ``accept[0]`` alone drops every cell where only candidate 1 is accepted, and
       it passes all 12 bench runs and the side-by-side compare.
     - medium
     - None in the RTL, whose ``fit_live`` takes either candidate. A case whose bank has conv6's two candidates
       swapped (50 cells with candidate 1 alone, and core resets at fit steps 1, 9 and 11) passes on the gated RTL
       and on release 1.1, and fails that copy with 72 mismatches. The bench already has its twelve runs, so the
       case runs as ``swap_shift`` does.
     - ``make lane-one-sim`` (the ``lane_one`` case, ``tests/lane_one/gen_case.py``) and ``make lane-one-sim-fails``
       (the ``accept[0]`` copy fails with 72 mismatches), both in ``make ci``
   * - Q3
     - The RTL runs never need the reset in a gate's enable. From unknown states the simulator passes an edge
       through a gate whose enable is unknown, and the sign-off's bench starts every register at zero. Copies
       without ``rst`` in the enable of ``ev_data`` or of ``new_net_cell`` pass all 12 runs. From random starts
       ``workload`` then shows lane 0 data with its strobe low at edge 40, and ``early_swap`` reads a random
       ``NEW_NET_CELL``, but only the sign-off's netlist runs start so.
     - low
     - ``make gating-sim`` runs every bench case, ``swap_shift`` and ``lane_one`` on the RTL from three random
       start states (fixed seeds) and from all ones, and checks from the event register which start each run took.
     - ``make gating-sim`` (56 start-state runs pass) and ``make gating-sim-fails`` (the event data gate without
       ``rst`` fails ``workload`` from ``random1`` and passes every run from X), with the sign-off's ``gatesim``
       on the netlists
   * - Q4
     - A lost power enable changes no port. Copies with ``fit_live`` held high, with the template store's chip
       enable or the amplitude gate without it, or with the product gates open on ``started`` alone pass all 12
       runs and the compare. Only ``read_q`` without ``rd_live`` is caught, by the history read check of
       ``make gating-sim``.
     - low
     - The gating report bounds the workload's chip enable duties of the template store (2.13%) and history banks
       (3.46%) and the lane, fitter and other gate duties at this RTL's figures plus 5%.
     - ``make gating-sim`` (23 duties within their bounds) and ``make gating-sim-fails`` (``fit_live`` held high
       fails on the template store's 4.43% and the multiplier gate's 7.56%)
   * - Q5
     - The plan says that the accumulators take the same values in every cycle as before. That holds from each
       layer's first seed after the start. Before it, a stale ``product_live`` and product register add other
       junk than release 1.1 did, which warm-up discards. The fitter's enable comes off three picker registers
       through the separation rule, not off a registered ``accept``. In the streaming part of ``workload`` the
       product gates are open in 58% of cycles and the accumulator gates in 62.5%, so the lanes save about 39% of
       their flops' power, not 42%.
     - low
     - Corrected in ``doc/plan.rst`` (Power at the operating point): the accumulators match from each layer's
       first seed, the fitter's enable comes off the picker's registers, and the lanes save about 39%.
     - the side-by-side compare (ports equal in all 15 cases), and the duty table of ``make gating-sim``

The reader found the remaining cases safe. A seed that meets a zero activation is taken alone, and a copy that adds
the stale product fails ``workload``, as do copies whose accumulator gate ignores ``product_live`` or stays open on
``started``. Parameter cycles broadcast zero, so the lanes hold through them, and the swap cases, the side read and
``swap_shift`` compare equal. A skipped cell leaves ``tail_valid_q`` low, so the next cell subtracts no tail, which is
what the zero tail of a cell without accepted pulses gave before. A copy that keeps ``tail_valid_q`` high fails
``workload`` and ``pileup``. Core resets at fit steps 1, 9 and 11, which also fall in the conv2 and conv3
accumulations, compare equal, and so do cells that are skipped and live by turns under pile-up (a second case with
``CONF_THRESH`` changed every three cells). Bus accesses to the template store and history writes keep their timing,
because the port and the write still wait on ``fit_read`` and ``rd_en``. All 74 gates are open in every edge of scan
shift. The gated RTL and its synthesized netlist pass from unknown, random and all-ones start states. In release 1.1's
layout the gated register groups sit within 16 ps of the mean clock arrival at SS, inside the sign-off's 30 ps for
port registers, so ``ev_data`` behind its gate is not expected to leave the port skew. The tree stage's port skew
report shows it for each layout.

ECO 1 review (release 1.3)
--------------------------

The plan's section ECO 1 and the interface's counting rule were read by a reader who had no part in them, against
the patched RTL, the ECO stages and the sign-off's frozen check. Cases were worked in simulation on the patched copy
and by running the stages on scratch copies of the routed database. E12 was found while the patched bench was
written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The patch names the counter's gated clock by the synthesised net name ``_012394_``, which the routed database
       already has as the gated clock of ``u_engine.u_conv2_bias_gate``. The connect stage put the 32 flops and a
       second driver on that net, and the route stage stopped on two drivers.
     - high
     - Every clock net that the patch adds gets a name of its own (``eco1_clock*``), and the connect stage fails on
       a gate output net that already has a driver.
     - ``make eco`` (3_connect: the gate drives ``eco1_clock_012394_`` alone) and the sign-off's ``frozen``
       clock tree item
   * - E2
     - The patched copy failed the bench: ``ahb_errors`` expects ERROR at 0xC24, and no case read
       ``EVENT_COUNT``, so a counter that counts a double strobe once passed.
     - high
     - The case generator and bench patches: 0xC24 ends OKAY, every count read is checked exactly from the ports,
       and reads meet double strobes in the cycle before and the cycle of the take.
     - ``make eco-bench`` and ``make eco-bench-fails`` (both in ``make ci``)
   * - E3
     - The [frozen] table had no exceptions, while the ECO adds 32 flops and a gate to the clock tree and the
       first patch swept 290 routed cells.
     - high
     - The new flops and gate are listed. The final patch removes no cell.
     - the sign-off's ``frozen`` check on ``gigha_pur_eco1``
   * - E4
     - Repair moved 8 start cells by 0.05 to 0.38 um (``_081185_`` and others), because start cells were locked
       only around the legalisation.
     - high
     - Start cells stay locked through every repair command, and repair runs only in the repair stage.
     - the ``frozen`` placement item (no cell moved)
   * - E5
     - Global routing in the route stage ended with 2 to 5 tracks of overflow on the touched nets, while the
       start's own routes in memory already showed 7 to 22.
     - medium
     - A net that only gained pins keeps its wires and guides, so the router goes on from them. Only the 35 nets
       that lost a pin are routed afresh. The control case (the same four nets rerouted unchanged) had none.
     - ``make eco`` (4_route and 5_repair: 0 tracks)
   * - E6
     - The counter landed halfway between the strobe flops and the read logic, and its strobe path missed setup by
       370 ps before repair on placement wires. With the counter at the register file the routed path still
       missed by 236 ps: synthesis had built a 25-level incrementer for the whole period.
     - medium
     - The ECO's synthesis bounds the strobe-to-counter paths at 450 ps (``constraints/gigha_pur_eco1_synth.sdc``),
       which gives a 13-level incrementer. New cells start at the median of their pins and keep to the placer's
       density.
     - the ``goals`` item ``setup_slack_ns`` (at least 20 ps) and ``slack`` on ``gigha_pur_eco1``
   * - E7
     - The first repair ran before the new nets had routes and on nets shared with start scan paths, and put 101
       hold buffers in, against 30 to 80 planned.
     - low
     - Repair runs after detailed routing on extracted wires, held to new cells and touched nets.
     - the ECO run record (``runs/eco.rst``)
   * - E8
     - The repair stage printed slacks in seconds as ps, so its test on them always passed.
     - low
     - Converted to ps.
     - the repair stage's log
   * - E9
     - The interface asked for 5 idle hclk edges before a read for the take cycle to follow the address phase
       directly. The least is 3 edges after ``ahb_hreadyout`` rose, at every clock phase.
     - low
     - Corrected in the interface (Counting and reading).
     - the patched bench, whose count reads follow one idle cycle after an OKAY transfer
   * - E10
     - ``ev_valid`` can be high in the first cycle of the internal reset, which the interface denied. Those words
       leave but are never counted.
     - low
     - The interface says so in Resets.
     - a simulation of the reader's own, not a project case
   * - E11
     - The plan's figures were off: the first patch added 389 cells and removed 291, and the streaming window is
       10,624 cycles, not 10,300.
     - low
     - Corrected in the plan with the final patch's figures.
     - ``runs/eco.rst``
   * - E12
     - No run sends more than 185 words, so a fault in counter bits 8 to 31, or in the wrap at 2^32, passes the
       bench.
     - low
     - None in the bench, whose runs must stay under 40 s together. Release 2.0 proves the count at the register
       block's ports for every bit and across the wrap.
     - ``make counter-proof`` and ``make counter-proof-fails`` (a carry stopped at bit 8, a saturating count), in CI

The reader found the other cases sound. Two strobes in the cycle before the take count, and two in the take cycle or
the one after do not, at 11 clock phases including a clk edge at the same instant as ``H``. A read in the first hclk
cycle after ``hresetn`` ends OKAY and keeps the count. After a core reset alone reads end ERROR until the handshake
is possible again and then count from 0. A fabric reset with a read in flight leaves ``ahb_hrdata`` at 0 and the
count kept. 0xC25 to 0xC27, 0xC28 to 0xFFC, and sizes other than a word end ERROR, and no address aliases onto index
9. The lengthened chain shifts in a gate-level run, and the new gate's test enable is on a ``scan_en`` branch.

Release 2.0 review
------------------

The plan's section Release 2.0 was read by a reader who had no part in it, against the working tree and a routed
build of its flow, with cases worked on the open timer at SS and FF, on the DEF and by mutated copies of it. The
listed cases were the early SRAM clocks with their gates closed and opening, a scan hop across leaves after the
reordering, the shift-to-capture change of ``scan_en`` at the macros, a spare flop near the clock tree, the tie cells'
fan-out and antennas, ECO 1 made again from the spares, and the pins extract against release 1.3's abstract.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - ``make check-views`` failed on the hand-off netlist: the setup check listed the 40 spare flops' tied clock
       pins as unclocked, and the shift sessions warned 40 times on their SE pins (V6).
     - medium
     - The view check drops a spare's tied clock pin, and the count line only when every pin it names is a spare.
     - ``make check-views`` and ``make check-views-fails`` in the release run, whose failure cases still catch
       unclocked registers
   * - V2
     - The plan said the chip needs no ``scan_en`` rule beyond the SDCs, but the timing models carry no ``scan_en``
       arc, because they are written from the functional SDC.
     - medium
     - The hand-off shift SDCs meet ``scan_en``'s hold at both corners, and the integration notes give the earliest
       change of ``scan_en`` that they assume, for a chip that times shift from the models (Scan).
     - the shift SDC's ``scan_en`` paths on release 2.0 (``doc/integration.rst``, Scan)
   * - V3
     - The SRAM offsets follow the tree's shape, not the level count: on two builds the weight banks came out at
       82 to 123 ps at SS and the history banks and template store at 32 to 41 ps at FF, under the plan's least
       figure, and one history bank still took 26 hold buffers. The read words lose the offset in hold.
     - medium
     - The plan's table gives the offsets measured on release 2.0 and their cost in read-word hold. No window is
       enforced in the tree stage.
     - the tree stage's report and ``make macro-paths`` on release 2.0; not covered by a check (listed as open)
   * - V4
     - The balanced tree had 720 leaves and 804 buffers against release 1.3's 529 and 557, with more functional
       hold buffers, and the power goal is release 1.3's own figure.
     - medium
     - The tree takes BUFx4 to BUFx12 and sizes by load. Streaming power was measured on each candidate before
       the choice (30.38 mW with BUFx12 alone, 29.84 mW with the mix).
     - the sign-off's power goal in the release run
   * - V5
     - Setup rested on the sign-off's extraction reading about 7 ps above the flow's: one build had +14.3 ps in the
       flow against the +20 ps goal.
     - low
     - Repair on the tree aims at +5 ps, and the release's setup is measured by the sign-off.
     - the sign-off's setup goal in the release run
   * - V6
     - The hand-off shift SDC held ``scan_en`` at 1 on the spare flops' tied SE pins, and the shift figures counted
       the 12 spare clock gates as disabled.
     - low
     - ``scripts/handoff_sdc.py`` leaves ``spare_*`` out of the SE pins, and the shift figures leave spare gates out.
     - ``make shift-figures`` on release 2.0: no gate disabled with the SE pins held, 75 with the port held
   * - V7
     - ``scripts/check_spares.py`` passed a spare input moved onto a tie net of the logic.
     - low
     - A spare input must be tied by a tie cell of its own cluster.
     - ``tests/test_check_spares.py`` (``foreign_tie``)
   * - V8
     - The worked example's "ECO 1 used" column added up to 246, its last row named 17 cells of five types where
       ECO 1 had 15 of eight, and 17 of ECO 1's cells were SLVT while every spare is LVT.
     - low
     - Corrected in the plan.
     - a count of the release 1.3 patch's cells by master
   * - V9
     - The chains hold 773 or 774 flops, not 780, they crossed leaves 677 times, not about 530, 171 of the 350 hops
       with a delay cell still took hold buffers, and HB3's delay was 3.5 ps under its table value.
     - low
     - The delay table takes the measured delays with the early derate, the tree stage makes a second pass and the
       route stage a pass on global routes that may enlarge a cell, and the plan gives the measured figures.
     - ``runs/hold.rst`` (Release 2.0) and the chain report of the release run
   * - V10
     - The integration notes said that a register's clones join its chain after it, which the reordering ends, and
       did not mention the spares.
     - low
     - The Scan section and a Spare cells section were written for release 2.0.
     - ``make scan-sim`` traces every chain of the release netlist
   * - V11
     - ``make eco`` could not start, because the release DEF's md5 was a placeholder.
     - low
     - The md5 is set in the release commit.
     - not run: no ECO is made in release 2.0

The reader found the other cases sound, on a build of the flow before its last changes: the SRAM gates' enables
keep at least +128.8 ps of setup at SS and +138.9 ps of hold at FF, the SRAM inputs at least +184.7 ps of setup and
+15.6 ps of hold, and the read words at least +557.4 ps of setup and +53.9 ps of hold. No path runs from a port to
an SRAM or back, so the offsets do not move the register mean that the hand-off SDCs give. In shift, ``scan_en`` to
the write enables keeps at least +96 ps of hold at FF (release 1.3: -40.1 ps). Every SI pin meets hold, no chain
ends on a synchronizer's first stage, the spares' tie nets hold 12 to 16 pins within 3.4 um, and the extract
compares clean against release 1.3's committed abstract.

ECO 2 review
------------

The plan's section ECO 2 was read by a reader who had no part in it. The reader checked it against the patched RTL,
the spare-mapping and ECO stages, and the routed ECO build. Cases were worked on the patched register block in
SymbiYosys and on the ECO's gates as routed, timed on the flow's extraction at SS and FF, and read from the DEF. The
cases on the list were:

- two-word wraps from 2^32 - 1 and 2^32 - 2, and a wrap in the cycle of the clearing write
- writes of 0 to bit 5 and of 1 to bit 4 alone
- a core reset alone and a fabric reset alone with the flag set
- the spare flop's hold at FF on its leaf
- LVT spare gates at SS
- tie cells that keep part of their loads or none
- the [frozen] check on a renamed or rewired spare
- the read term for every register index and for weight and template reads
- scan, antennas, the splice, the clock leaf, and the equivalence of the ECO netlist with the patched RTL

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The equivalence checker gets no verdict for the ECO netlist as built. ``make eco-equivalence`` gives it
       COUNT_WRAP's register under the spare's name, ``spare_core03_0``, which matches no register of the
       reference, and the checker takes no key that pairs registers (Tools, Equivalence after cloning). One run
       searched for 780 s with no verdict before it was stopped. The same job with only that instance renamed
       ``u_regs.count_wrap$_DFFE_PP_`` in the checker's copy of the netlist ended ``Verdict: EQUIVALENT (exit 0)``
       in about 150 s. ``make signoff`` runs ``eco-equivalence``, which passes only on that verdict line, so the
       plan's claim that the checker proves the ECO netlist does not hold for the target as written.
     - high
     - Before the proof, each used spare flop takes its RTL register's name in the checker's copy only
       (``scripts/eco_names.py``, from the role column of the used-spare list), in the same way as clones are
       folded. The layout and ``final.v`` keep the spare's name, because a rename in the database fails the connect
       stage's cell check and the [frozen] ``base_layers`` compare (see W8). The reader also proved the change
       independently. The ECO's
       ``final.v`` differs from release 2.0's in exactly the 39 pin connections of ``spare_patch.txt``. The cones
       of the two changed D pins (109 cells, 67 register outputs) match the patched netlist's cones and a
       description written from the patched RTL, by SAT on the kit's Liberty functions. Five broken copies of
       the cone (carry dropped, no clear, reset dropped, flag read at every index, join cut) each fail that proof.
     - ``make eco-equivalence`` with the rename, and ``make eco-equivalence-fails``, whose copy has the join's A
       pin moved onto its B net and must end NOT-EQUIVALENT or INCONCLUSIVE (both in ``make signoff``). A copy
       with the B pin moved onto the A net, which drops only the new term, searched for 6 minutes without a
       verdict: its difference shows only after 2^32 events.
   * - W2
     - The sign-off's ``equiv`` check fails on the ECO configuration. A trial run ended ``ERROR equiv 5 of 6
       items passed`` because the next states of 53 of 11,708 registers were undecided: 45 ``product_q`` bits of
       ``u_conv_front``'s filters and 8 in ``u_engine``'s lane groups. None of them is in the change's cone, and
       ``count_wrap`` and ``rsp_rdata[5]`` were decided. ``files.synth`` is the resynthesized patched copy, which
       differs from release 2.0's synthesis throughout (93 fewer cells, and 433,240 pin connections differ in a
       diff by instance name). The multipliers that the layout carries from release 2.0 are therefore compared
       with differently built ones. The plan says that the sign-off's equivalence checks prove the ECO netlist.
     - high
     - The patched copy is synthesized with its operators built as release 2.0's synthesis built them (synthesis
       writes its choices, and the ECO's run reads them: 221 of 228 operators follow them). ``files.synth`` stays
       the patched RTL's own netlist, whose multipliers are then those of the layout.
     - the ECO configuration's ``signoff run`` (``equiv`` 6 of 6, ``points.txt`` empty) in ``make signoff``
   * - W3
     - The connect stage has a branch for a tie cell that loses all its loads, but that branch breaks the run. It
       destroys the tie net and drops the net from ``touched_nets.txt``. The wires compare then lists the net as
       removed and fails with "nets changed that the change does not touch". We reproduced this with
       ``scripts/eco_wires.py compare`` on a two-net DEF pair. ECO 2 does not reach the branch, because its four
       tie nets keep 9, 5, 6 and 12 loads.
     - medium
     - The connect stage writes such a net as ``removed`` in the list of touched nets. The route stage and the
       splice skip it. The compare accepts a removed net only when it is listed as ``removed``.
     - ``tests/test_eco_wires.py`` (in CI), which passes with the tie net listed as removed and fails without it,
       and ``make check-spares`` with ``SPARES_USED``, which accepts the tie's open output in a used cluster
   * - W4
     - The record only reports paths through the used spares, but the change also loads and reroutes existing
       nets. We timed both databases endpoint by endpoint on the flow's extraction. Setup at SS fell on several
       endpoints (before and after):

       - ``rsp_rdata[5]``: from 199.4 to 141.1 ps
       - ``event_count[30]``: from 191.0 to 140.2 ps
       - ``event_count[31]``: from 187.1 to 144.8 ps
       - ``rsp_rdata[21]``: from 240.7 to 219.6 ps
       - ``rsp_rdata[24]``: from 236.7 to 218.9 ps

       817 endpoints lost 0.5 ps or more. The incrementer's carry net (``_045449_``) and
       ``event_count[31]``'s QN now run 42 um on M6 and M7 to core03, and the OR3 that drives the carry went to
       74 ps at SS. ``_027422_``, a net of the read multiplexer that gained one pin, lost 59 of its 125 wire
       segments and vias in rerouting, although the plan says that gained nets are routed on from their wires.
       Hold at FF fell by 1.0 ps at most, on leaf 49's sinks (``u_engine.return_side_bank`` from 17.8 to 16.9 ps).
     - low
     - No change for timing. Every endpoint keeps positive slack, and the worst slacks are unchanged (+20.43 ps
       setup at SS, +8.73 ps hold at FF). The plan's Timing and Routing sections now give these losses and say that
       the router may rip up a gained net. The flow does not yet write the slack change of every endpoint against
       release 2.0, which stays open.
     - the reader's comparison of all 24,400 endpoints, and the sign-off's ``slack`` on the ECO configuration
   * - W5
     - Some figures in the plan are wrong:

       - The plan gives the flow's extraction as +27.8 ps setup at SS. It reads +20.43 ps before and after the
         change. +27.81 ps is its hold at SS, and +27.8 ps is the sign-off's setup figure (V5).
       - The plan gives the read path from ``req_valid`` as "about 80 ps of slack". Its setup slack was 199.4 ps
         at SS, and 80.0 ps is its hold slack at SS.
       - The plan gives the leaf buffer as 6 um from the flop. It is 10.5 um in Manhattan distance (4.5 um in x,
         5.9 um in y).
       - The plan says the mapping's slack covers the LVT spares, but the mapping does not look at timing. The
         routed change paths do (+75.0 ps at the flop's D pin at SS).
     - low
     - Corrected in the plan. The choice of the join beside the register still holds, because it saves the
       60 um detour.
     - ``reports/3_final_extracted.txt`` and ``reports/3_final_change_paths.txt`` of ``make eco``, and the
       endpoint report of W4
   * - W6
     - The antenna check cannot fail. The kit's LEFs state no antenna rule, so ``check_antennas`` finds nothing
       and ``3_final_antenna.txt`` is empty. The spare section's argument rests on short tie nets and does not
       carry over. The new read-term net ``eco2_h1`` runs 104 um, mostly on M5 to M7, to a single OR2x2 input at
       slave1, and the carry and ``event_count[31]`` nets now run 41 to 42 um.
     - low
     - None in the layout, because no rule is available. The plan now says that ECO 2's antennas are not checked.
     - not covered (the sign-off reports ``N/A antenna``)
   * - W7
     - The flag's flop is not on a scan chain. Scan therefore cannot load it, and it is an unknown source for
       pattern generation. A STATUS read in a capture cycle also puts its unknown value into ``rsp_rdata[5]``
       (chain 1). The plan names the untestable gates but not what the tester must do about them.
     - low
     - None in the design. The integration notes (Scan and Spare cells) now name ``spare_core03_0`` as a register
       outside the chains, which pattern generation must model so. The chains keep their lengths, and
       ``scan_en`` does not reach the flop, because its SE and SI stay on core03's tie net.
     - ``make scan-sim`` on the ECO netlist (in ``make signoff``), and the untested gates listed in the plan
   * - W8
     - The [frozen] exception names ``spare_core03_0`` for every kept kind, so a moved or resized flop would pass
       the sign-off too. A spare renamed in the layout (to help the equivalence check, W1) would instead appear
       as a removed and an added cell under ``base_layers``.
     - low
     - None. The connect stage compares every cell's name, master and place with the start and fails on any
       change. The rename for W1 belongs only in the checker's copy.
     - the connect stage's cell check in ``make eco``, and the sign-off's ``frozen`` (a trial run passed 9 of 9,
       "clock_tree: frozen.except allows 1 changes")

The reader found the other cases sound:

- Function: The reader's SymbiYosys harness on the patched ``pur_regs`` proves the following by
  k-induction, with the inputs launched by registers on ``clk`` and the count and flag starting anywhere:

  - The flag sets when the count and that cycle's words carry out of bit 31.
  - Outside a wrap, a write with bit 5 set clears it. ``rst`` clears it, and nothing else changes it.
  - A STATUS read returns it as it stood in the take cycle.
  - A write of 1 to bit 4 alone clears only ``SAMPLE_GAP``.

  Covers reach 0xFFFFFFFF + 2 to 1, 0xFFFFFFFE + 2 to 0, and a wrap in the clearing write's cycle. The copies
  ``zero-only``, ``clear-wins``, ``reads-one`` and ``clear-takes-gap`` each fail the proof.
- Routed gates: A simulation of the routed gates with the kit's cell models passed 27 checks and failed on
  broken copies. The checks were:

  - the two two-word wraps
  - single-lane wraps
  - 0xFFFFFFFF with no word, and 0x7FFFFFFF + 2, 0xFFFFFFFE + 1 and 0xFFFFFFFD + 2, none of which wraps
  - a wrap in a clearing write's cycle, with the flag set or clear before
  - writes of 0x10 and 0 to STATUS
  - reads at CTRL, STATUS, GAIN, SHIFTS and EVENT_COUNT
  - weight reads of slices 3 and 2, and a template read with the flag set
  - a core reset during a wrap
- Read term: The read term repeats ``GAIN`` bit 5 and the slice-3 weight bit, which the old data net already
  holds. Its function is exactly the patched RTL's for every register index and for weight and template returns,
  including the RTL's load of ``register_value`` on weight accesses whose bits 5 to 2 equal 1.
- Resets: The flag's combinational cone contains no port. Its reset input (``net2665``) is a buffered QN of
  ``u_reset_sync.rst``, whose own cone is the ``rst_n`` synchronizer alone. A fabric reset therefore reaches the
  flag only as a transfer, as the plan says.
- Timing: The flop keeps +55.8 ps of hold at FF from ``req_wdata[5]``. Its launch from ``event_count[31]`` on
  the counter's gated leaf keeps +82.5 ps, with leaf 49 clocking 25 ps after that leaf. Setup at SS through the
  LVT spares is +75.0 ps at the flop and +141.1 ps at ``rsp_rdata[5]``. Hold at SS is +114.6 ps.
- Clock leaf: The clock skew report is the same before and after. Leaf 49's other 20 registers lost at most
  4.6 ps of setup at SS (``u_engine.return_read``) and 1.8 ps of hold at SS.
- Splice: Every via on the 30 touched nets is defined in the spliced DEF. No net outside the list changed
  wires, and ``final.v`` holds the same 75,106 instances with the same masters.
- Spare list: ``make check-spares`` with the used list passes on the routed DEF (12 spares used, 420 left).
- Crossings: Every input of the flag is a core-side register on the ``clk`` tree, so the change adds no
  crossing.

Release 3.0 review
------------------

The plan's section Speed grade 1.1 GHz (release 3.0) was read by a reader who had no part in it, against the RTL,
the constraints, the flow with the ``scan_en`` tree and the SRAM offset windows merged, and the routed layout that
the flow builds at 908 ps (DEF md5 ``af7afd82``, the layout of release 3.0's views). Paths were timed on the open
timer with the route stage's extraction at SS and FF, in the func mode at 908 ps and in the shift mode. The bench ran
on the RTL with ``+period_ns`` at 1.0, 0.908 and 0.9079, with probes on the clock edges and on the engine's swap
request, and the sign-off's ``power`` check ran alone on the layout under ``signoff/gigha_pur_1100mhz.toml``. The
SRAM offset windows and the ``scan_en`` tree were read as the flow builds them, since the plan has no section on
``scan_en`` yet.

.. list-table::
   :header-rows: 1
   :widths: 4 18 36 22 20

   * - id
     - case
     - what fails or could fail
     - fix
     - covering test or run
   * - X1
     - Slot 1's fit in a cell with both lanes accepted and pile-up, with no stage added
     - The function holds. ``pileup`` and ``lane_one`` pass on the RTL at 908 ps, because the schedule is release
       2.1's cycle for cycle. The fallback does not hold. Slot 0's residual waits on four passes through the fitter's
       one multiplier in series (steps 5, 8, 10 and 14 of the fit: window 0, candidate 0's rebuilt pulse in window 1,
       window 1, candidate 1's rebuilt pulse in window 0), and on the tree and amplitude stages twice. A register
       stage in the multiplier would therefore cost four cycles of the budget, and one in the tree or amplitude two,
       against one spare cycle. The multiplier holds the layout's worst path (+30.8 ps at SS, ``operand_b_q[2]`` to
       ``product_q[25]``) and 56 of the 104 endpoints within 45 ps. The plan keeps the spare cycle for a later change
       without saying that it cannot take this one.
     - The plan states that the fitter takes no stage at either grade, and that a miss in the multiply is closed by
       sizing and threshold swaps (15.0% SLVT of the 28% cap is used) or by a faster multiplier in the same stage.
     - ``make bench-1100mhz`` (``pileup``), ``make lane-one-sim``, and the sign-off's ``setup_slack_ns`` goal (at
       least +10 ps at 908 ps) on ``gigha_pur_1100mhz``
   * - X2
     - A bank swap whose request reaches the engine at a period boundary, at the 1.1 GHz clock ratio
     - The engine samples a pending request in period cycle 51, counted in core cycles, so the rule does not depend
       on the clock, but the crossing does. At a ratio of 2.75 a bus write reaches the engine a cycle or two later
       than at 2.5. The cases allow 3 to 25 cycles for each write's effect, so every swap run passes at 908 and
       910 ps. No run reaches the boundary at either grade, though. In ``swap`` the requests reach the engine in
       period cycles 62 or 63, 15 to 18 and 25 to 28, in ``early_swap`` in 6, 7, 13 and 16, and in the other runs
       in 61 to 63. A request in cycle 51 itself, which the specification moves to the next period, is never
       simulated.
     - None in the RTL.
     - A case beside ``swap_shift``, written from the model for the bench's 454 ps half period, with requests that
       reach the engine in cycles 50, 51 and 52 of three periods and ``NEW_NET_CELL`` and the transition flags
       checked, and a failing copy that samples in cycle 52. Not yet written.
   * - X3
     - SRAM clock offsets at SS and FF against their windows, with the SRAM clock gates closing and opening
     - Every routed offset lies inside its window (SS and FF: weight banks 73.6 and 36.4 ps, 90.2 and 51.6 ps,
       template store 103.4 and 63.5 ps, history banks 93.4 and 54.5 ps, 90.2 and 52.0 ps). Three statements of the
       plan do not hold.

       - The tree stage's estimate reads up to 11.6 ps under the routed offset (weight bank 0: 62.0 and 25.0 ps),
         not 9 ps. Its FF estimate lies 5 ps above the 20 ps floor, so the tree stage would stop a layout whose
         routed offset lies 16 ps inside the window.
       - Weight bank 0's closest input at FF is ``addr_in[5]`` from ``u_engine.bank0_addr[5]`` (+25.4 ps at a
         36.4 ps offset), not its write data. At the 20 ps floor it keeps about 9 ps, under the flow's 10 ps margin,
         so hold repair would buffer the address.
       - The even history bank's ``ce_in`` keeps +206.3 ps of setup at SS, not at least +213 ps.

       The gates hold. An opening gate's enable keeps +134.9 ps at SS at the even history bank (from
       ``u_engine.res_valid`` through ``fit_live``), about +93 ps at the window's top of 135 ps, and a closing one
       keeps at least +129.3 ps of hold at FF. The read words keep +68.4 to +102.8 ps of hold at SS.
     - The tree stage checks each lower bound less the estimate's error (12 ps) and the upper bounds as they are,
       so that the route stage's check binds. The plan gives the error as measured, the address pins as the
       weight banks' floor and the input setup found.
     - ``10_cts_sram_offsets.txt`` against ``11_route_sram_offsets.txt`` at seeds 1 to 4, ``make targets`` and
       ``make macro-paths`` at both corners, ``make targets-fails``
   * - X4
     - ``scan_en`` from shift to capture at the SE pins and the SRAM inputs, with its buffer tree
     - The tree is not balanced. ``flow/scan_enable.tcl`` takes out placement's buffers but stops at an inverter,
       and on the layout three INVx1 left by placement head chains of 53 more buffers below three leaves of the
       tree. 1,949 of the 11,778 SE pins (1,054 in the fitter, 357 in the validator, 266 in the history writer,
       116 in the event output) sit 4 to 18 cells deeper than the other 9,829. The port reaches the SE pins in 205
       to 1,080 ps at SS on the routed layout (202.3 to 1,123.6 ps in the tree stage's report), while the same
       report counts "loads by depth in buffers: 5 9836". Release 3.0's SS model therefore asks for ``scan_en``
       about 820 to 880 ps before a ``clk`` edge, where the tree's own 215 ps would need close to none. Nothing
       misses at the 10 ns shift clock. Setup keeps at least +6,282 ps at SS, and hold at FF keeps +68.7 ps at the
       SE pins and +95.5 ps at weight bank 0's ``ce_in``, which its offset helps.
     - The tree stage takes out placement's inverter pairs as well as its buffers, or placement's repair leaves the
       ``scan_en`` net alone. It counts the cells from the port to every SE pin, clock gate and SRAM enable, and
       fails on unequal depths or on a spread over a bound (50 ps at SS, say). The plan then states the shift budget
       (0 to 2,500 ps against each clock's mean arrival), the tree, its delay range and worst slack by kind of end
       at SS and FF, and the arcs the models carry. It states that ``scan_en`` is timed only against the 10 ns
       shift clock, so capture runs at the shift clock or launches off capture, never off shift at 908 ps, and that
       a capture cycle can write an SRAM from enables that scan loaded.
     - ``10_cts_scan_enable.txt`` with depths counted to the pins, and a failing case with one inverter pair left
       in. The transition to test is ``scan_en`` falling at the earliest (0 ps after the ``clk`` mean at FF) into
       the SE pin nearest the port and weight bank 0's ``we_in``, and at the latest (2,500 ps at SS) into the
       deepest SE pin. Not yet written.
   * - X5
     - Hold at FF of the registers beside the macros
     - Nothing fails. The registers that take the read words keep +74.5 ps (``u_engine.wt_rdata``) to +126.0 ps
       (``u_fitter.tp_rdata``) at FF. Those that feed the macros keep +25.9 ps (``u_regs.wt_wdata``), +27.8 ps
       (``u_history.word_q``), +47.3 ps (the bank addresses) and +48.9 ps (``u_regs.tp_wdata``), and the macro pins
       +25.4 to +41.7 ps. The worst D pin at FF is conv1's ``weight_q`` fed from ``u_engine.c1_weight`` beside the
       banks (+11.7 ps, across two gated branches), the worst scan hop +10.1 ps (into ``u_event_out.ev_data``), and
       the worst of all +9.0 ps at ``u_ahb_slave.ahb_hrdata[2]`` on ``hclk``. Hold does not depend on the period,
       so both grades read the same. The SLVT share of 15.0% makes fast paths faster, which hold repair covered.
     - None.
     - The sign-off's ``slack`` at FF on both configurations, ``make macro-paths``
   * - X6
     - The event output at 908 and 909 ps against the 500 ps output budget
     - Nothing fails. ``ev_valid[1]`` keeps +149.2 ps of setup at SS at 908 ps (+150.2 ps at 909 ps), and
       ``ev_data[31]`` keeps +43.7 ps of hold at FF. The port registers lie within 5.3 ps of the mean arrival. The
       plan's figure for the register to the pin is low. The path takes 227 ps at SS (QN, an INVx1 and two BUFx2
       that repair put in series), not about 150 ps. The sample input keeps +231.0 ps at SS and +19.0 ps of hold at
       FF.
     - The plan gives the measured 227 ps.
     - The sign-off's ``slack`` and ``clocks`` on ``gigha_pur_1100mhz``
   * - X7
     - An AHB-Lite read of ``STATUS`` while ``clk`` runs 2.75 times ``hclk``
     - The crossing holds. Its synchronizers do not depend on the ratio, every value crosses in a held register,
       and the crossing paths keep +734.6 ps (``hclk`` to ``clk``) and +766.3 ps (``clk`` to ``hclk``) at SS
       against their 908 ps bound. The 12 bench runs, ``swap_shift`` and ``lane_one`` pass on the RTL at 908 and
       910 ps, with 1 to 7 ``STATUS`` reads checked in each run and the resets mid-transfer included. Figures that
       follow the clock fail in the interface. It gives ``clk`` as 1.0 GHz, and at 908 ps the count wraps every
       124.8 s, not every 137 s. Software that reads ``EVENT_COUNT`` every 130 s without ``STATUS`` then takes a
       wrap for a quiet channel. The latency is 319.6 ns, not 320 ns.
     - The interface and the plan give each grade's clock, wrap interval and latency.
     - ``make bench-1100mhz``
   * - X8
     - Power at 1.1 GHz with the threshold plan
     - The estimate holds. The sign-off's ``power`` check on the routed layout reads 31.71 mW in the streaming
       window (macros 16.41 mW, clock 3.04 mW, leakage 0.86 mW), against the plan's 31.7 mW and the goal of
       32.80 mW. SLVT leaks about ten times as much as LVT at TT (INVx1: 2.55 nW against 0.25 nW), so the 5.4 points
       of SLVT added cost about 0.02 mW. The figure comes from a bench clock of 910 ps (X9) and reads about 0.07 mW
       low.
     - None.
     - The sign-off's ``power_mw`` goal on ``gigha_pur_1100mhz``
   * - X9
     - The bench's clock and the throughput figure at 0.908 ns
     - The bench rounds its half period up, so ``+period_ns=0.908`` runs at 910 ps (edge 21,341 at 19,420.8 ns),
       beyond the grade's 909 ps limit. Every bench, gate-level and power run of ``gigha_pur_1100mhz`` therefore runs
       slower than the grade. The throughput figure counts edges at the nominal period and reads 550.66 MSa/s,
       which meets the 550 MSa/s goal, while the run streams 549.45 MSa/s. The plan states the rounding and keeps
       the nominal figure.
     - ``design_1100mhz.json`` gives ``period_ns`` 0.9079, which the bench runs at exactly 908 ps (454 ps half
       period, edge 21,341 at 19,378.1 ns), and the power window starts at 19,378 ns. The workload then prints
       550.72 MSa/s. ``period_ns`` 0.9999 would run the 1.0 GHz grade at 1,000 ps in the same way.
     - ``make bench-1100mhz`` (all 14 runs pass at 0.9079) and the sign-off's ``bench_throughput_msps`` goal
   * - X10
     - The timing of the bench cases' bus operations at 908 ps
     - ``model/gen_cases.py`` places the operations for a 1,002 ps bench clock (``CLK_HALF_PS = 501``). ``pileup``
       puts three ``EVENT_COUNT`` reads right after a double strobe and three in one. At 908 ps only one of the first
       three lands there (all three of the second), and at 910 ps two and one. The bench asks for at least one of
       each, so the run passes by chance at the 1.1 GHz grade. ``make swap-shift-sim``, ``make lane-one-sim`` and
       ``make gating-sim`` run at ``design.json``'s period only.
     - The locked cases stay. The case generator takes the bench clock as a parameter, a boundary case for the
       454 ps half period runs outside the lock as ``swap_shift`` does, and the three simulation targets also run
       at the 1.1 GHz period.
     - A target that runs the boundary case at 908 ps and requires all six reads at their strobes, with a failing
       copy that counts the words of the take cycle. Not yet written.
   * - X11
     - A metal-only fix from the spare cells at 908 ps
     - The spares are LVT of x1 and x2 drive. ECO 2, made from them on release 2.0, kept +75.0 ps at SS at the
       flag's D pin and +141.1 ps at ``rsp_rdata[5]``. The same cells and wires at 908 ps leave about -17 ps and
       +49 ps, so a change of ECO 2's size on the incrementer's carry would not close at the 1.1 GHz grade. The plan
       says nothing of the spares in release 3.0.
     - The plan states that a metal-only change on release 3.0 is timed at 908 ps, that the spares serve changes
       on paths with more than about 100 ps of slack at 1,000 ps, and that a larger change needs new cells in the
       base layers.
     - The ECO flow's change-path report at 908 ps (``3_final_change_paths.txt``), ``make check-spares`` on the
       routed layout

The reader found the other cases sound:

- Cone padding: the padded cones keep more slack than the rest at SS. The carry-save tree keeps +90.9 ps and
  conv1's products after ``weight_q`` +99.7 ps, while the unpadded multiply is the worst path at +30.8 ps.
- Crossing and reset bounds of one core period: the held payload and read data stay for at least two destination
  cycles, so 908 ps is a tighter bound than the handshake needs, and ``rst_n`` keeps +546.3 ps against it.
- The 1.0 GHz grade on the same layout: every period-dependent path gains 92 ps, and hold, the SRAM offsets and
  the shift mode read the same.
- Threshold mix: the routed layout has 15.0% SLVT against the cap of 28%.

What release 3.0 takes from the review:

- X9 is fixed in release 3.0: ``design_1100mhz.json`` gives the bench 0.9079 ns, which runs exactly 908 ps, and the
  1.1 GHz grade's power window starts at 19,378 ns.
- X1, X6, X7 and X11 are fixed in the plan's text (Speed grade 1.1 GHz) and the integration notes.
- X3's figures are in the plan. The tree stage still checks the lower bounds without the estimate's 12 ps error, so
  it can stop a layout that the route stage would pass. That stays open.
- X4 stays open: the tree stage leaves placement's inverter pair under leaf ``scan_en_buffer_0_196``, so 1,949 SE
  pins are reached in up to 1,080 ps at SS and the models ask for ``scan_en`` about 850 ps before a ``clk`` edge.
  Nothing misses at the 10 ns shift clock. ``make scan-enable-depth`` counts the cells to every SE pin and lists that
  chain, and ``make scan-enable-depth-fails`` shows it failing an inverter pair under a leaf (Verification, scan_en
  depth). Of the three INVx1 that the review counted, the other two drive logic alone and head no chain.
- X2 and X10: the case generator places bus operations for any bench clock, and ``make swap-boundary-sim`` runs a
  case for each grade's clock in which swap requests reach the engine in period cycles 50, 51 and 52 and six
  ``EVENT_COUNT`` reads land at their strobes. A probe in the engine proves the cycles, and
  ``make swap-boundary-sim-fails`` shows the runs failing engines that sample in cycle 52 or 50, a count read that
  counts its take cycle, and the 1.0 GHz case at 908 ps (Verification, Swap boundary runs). ``make sims-908`` runs
  ``make swap-shift-sim``, ``make lane-one-sim`` and ``make gating-sim`` at 908 ps as well (Verification, Runs at
  908 ps). The locked cases stay placed for 1,002 ps.

Strip derivative
----------------

The plan's section Strip derivative (release 3.1) was read by a reader who had no part in it, against the strip's
settings, the floorplan, grid, pin and tree scripts, the pin plan and its generator, and the first strip layout in
``build/strip``, built from the plan's settings with the template store at 64.164 um. That layout reached the route
stage, whose first global route stopped it. Figures below come from its stage logs and reports and from its DEFs
(macro, pin and register places, and the nets across each vertical cut on the tree stage's DEF). No layout tool and
no sign-off check was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - The busiest vertical cut, through the even history bank (x 243 to 260 um), has 44 um of rows and about
       2,330 horizontal tracks on M2, M4 and M6. At least 1,651 nets cross it on the tree stage's DEF, 70% of the
       cut, where the plan expected the buses to take a third. The fitter's multiply stands west of the bank
       (``product_q`` at x 203 to 261 um) and half of its operand registers and the validator east of it
       (x 249 to 319 um), so the fitter's own wiring crosses all three east macros. The first global route (seed 1,
       density 0.58) left 6 tracks of horizontal overflow at the odd bank's north-west corner and under and beside
       the template store (tightest 269.0, 74.1 to 271.3, 76.4 um, over the store, 120%), and the route stage
       failed. The plan asks for a clear route at seeds 1 to 4 and at 0.64.
     - high
     - The plan now counts the nets across each cut and states the miss. Flow change, to be tried in this order:
       ``u_fitter.operand_*`` joins ``PADDED_CONES`` for the strip, with soft blockages of about 4 um at the odd
       bank's north-west corner and under the template store's south edge, where the overflow sat. If the route
       is still not clear at 0.64, the core widens to the low end of the utilization band (52%, about 350 um,
       die 354.4 x 92.34 um, 32,730 um2 against 33,000 um2), once, before the outline is frozen.
     - Taken otherwise. Padding the operand cones made seed 1 worse (5 tracks), and a wider core did not help (7).
       The fix moved the weight banks into the middle of the lane array, took every other M6 strap and let
       placement count the router's held-back capacity; the first global route is then clear at seeds 1 to 4 and
       at 0.64, and the route after repair at the flow's seed, 2 (``runs/congestion.rst``, Strip derivative).
       The cut counts were not taken again.
   * - Y2
     - The tree stage places the root buffer at the clk port's x on the south core edge, as release 3.0's south
       pin needed. In the strip that is the south-east corner (337.6, 2.4 um), so the clock runs from the pin at
       (340.7, 46.2 um) 44 um south and back, and the builder's own root stands at (237.1, 21.9 um). The tree reads
       385.6 to 402.5 ps at SS (port register mean 391.6 ps) against the plan's 360 ps, 80 ps above release 3.0's
       tree stage (311.7 ps), with 29,018 um of clock wire against 26,464 um. The plan states a trunk from the pin
       at mid-height that the script does not build.
     - medium
     - Flow change. ``flow/cts.tcl`` puts the root buffer just inside the clk port on the port's own edge, found
       from the port's box against the core (x at the core's east edge less 0.5 um and y at the port for an east
       port, the present place for a south port), so that release 3.0's tree is unchanged. The plan states the
       present figure until then.
     - Done (commit ``0601858``). The strip's tree stage puts the root at 338.08, 46.19 um; the route stage's mean
       insertion is 346.3 ps at SS, the sign-off's 348.5 ps. Release 3.0's routed DEF is unchanged (``af7afd82``).
   * - Y3
     - ``scripts/check_floorplan.py`` holds release 3.0's rules: the 2:1 aspect, the north weight bank in MY, the
       template store facing east, the AHB-Lite port on the north edge and ``clk``, ``rst_n`` and scan on the south
       edge with ``clk`` at its middle. ``make check-floorplan PART=strip`` therefore fails a correct strip, and
       nothing holds what the plan sets for it (no signal pin on the north or south edge, die at most 92.5 um tall
       and 33,000 um2, the macro orientations). The configuration ``signoff/gigha_pur_strip.toml`` that the plan
       names does not exist, so its goals (+20 ps, 30.90 mW, 11,650 um2 of cells) are not configured either.
     - medium
     - Flow change. The check takes its pin sides, orientations, aspect and outline bounds from the part's
       settings, with a strip case in ``tests/cases/`` that has a pin on the north edge and a ``-fails`` target that
       expects the failure. The strip's configuration is written with the plan's goals.
     - Done (commit ``88d65f4``). ``make check-floorplan PART=strip`` passes on the strip's placed DEF,
       ``make check-floorplan-fails PART=strip`` rejects ``tests/cases/bad_strip_floorplan.def`` (die too tall,
       ``ahb_hsel`` on the north edge, ``clk`` off the east edge's middle), and both run in CI with ``make early
       PART=strip``. The sign-off of ``signoff/gigha_pur_strip.toml`` passes its five goals.
   * - Y4
     - ``flow/strip.mk`` still places ``u_template`` at 262.36, 66.324 um, where its south edge falls on an M6
       strap pair (die y 68.28 to 68.57 um), while the plan moved it 2.16 um down to 64.164 so that every M5 to M6
       via of the SRAM grid lands. A build from the committed settings is not the plan's floorplan.
     - medium
     - Settings change. ``MACRO_PLACES`` in ``flow/strip.mk`` takes 64.164 for the template store, and its comment
       says why.
     - Done. The template store now stands at 256.36, 64.164 um, and the grid stage reports no missing via.
   * - Y5
     - The east pin table counts 35 core pins, from 41.3 to 51.4 um, and 88 fabric pins. Chains 0 to 7 and 8 to 14
       give 15 pairs, so with ``rst_n``, ``clk`` and ``scan_en`` the group has 33 pins, and the generated plan puts
       them from 41.29 to 50.51 um. The fabric group has 90 (``scan_in[15]``, ``scan_out[15]``, ``hresetn``,
       ``hclk``, 20 control and address inputs, two responses and 64 data bits). The total of 266 is right.
     - low
     - The plan gives 33 pins at 41.3 to 50.5 um and 90 fabric pins.
     - ``constraints/gigha_pur_strip_pins.tcl`` against the table
   * - Y6
     - The plan puts the AHB-Lite slave, the crossing and the register file in the east band under their pins.
       Placement does not. Half the slave's and half the crossing's registers stand at x 178 to 196 um, and half the
       register file's at x 24 to 36 um beside the weight banks, so ``ahb_hrdata`` runs about 145 um from its register
       to its pin. Nothing misses (``hclk`` keeps +1,017.7 ps of setup at SS in the tree stage), but the plan's east
       band is not what the layout has.
     - low
     - The plan states that only the event output stands under its pins, and where the first layout put the
       others. No region is added, since their paths keep more than 1 ns.
     - The strip's sign-off ``slack`` and port budgets pass (worst port register 15.4 ps off its mean clock).
   * - Y7
     - The plan says the sample input register stands at the west pins. In the first layout ``u_sample_in.data_q``
       and ``valid_q`` stand at x 146 to 160 um on the north edge, beside the restorer, about 150 um east of the
       pins, and the 40-bit sample count is split between x 194 and 331 um.
     - low
     - The plan states the place and that the 620 ps left by the 380 ps input budget carries the wire.
     - The strip's sign-off ``slack`` passes at SS and FF, with the sample budget.
   * - Y8
     - The tree stage's chain order cuts the clk flops into 15 chains by leaf centre along x and walks each chain so
       that both ends lie near the south edge, where release 3.0's scan pins were. In the strip every scan pin is
       on the east edge, so a chain at the west end has its ``scan_in`` and ``scan_out`` wires about 330 um long
       each. ``scan_in[2]`` reaches its first flop (``u_engine.lane_seed[279]``) through three buffers in 282 ps,
       and the func mode's one-period bound keeps +266.3 ps at SS, since the port's input delay there is already
       422.7 ps. Nothing fails at 1,000 ps, but more than 20 of these wires cross the busiest cut of Y1.
     - low
     - Flow change. ``flow/scan_order.tcl`` cuts the chains along the axis of the scan pins' edge (by leaf centre
       y for an east edge) and walks each chain away from its port and back, so that both ends lie at the east
       edge. Release 3.0's order stays as it is for south pins.
     - Not taken. The chains stay ordered by clock leaf as in release 3.0, and the long ``scan_in`` and
       ``scan_out`` wires keep the func mode's one-period bound (sign-off ``slack`` passes) and shift timing at
       10 ns. The first global route is clear without it. Listed open.
   * - Y9
     - Static IR drop at the north edge. The M8 straps keep release 3.0's 5.4 um offset and 21.6 um pitch, so in 88.02
       um the last pair ends 14.4 um (VDD) and 17.0 um (VSS) below the north core edge, against 7.4 and 10.0 um in
       release 3.0. The upper third of the north weight bank, read in every streaming cycle and the place of release
       1.2's worst drop, is then fed from the M9 pins through M7 alone. The plan's argument from power density does
       not cover this.
     - low
     - The plan states the unfed band. If the strip's IR run reads above release 3.0's 0.63% there, the strip's
       grid takes an M8 offset of about 10.8 um, which centres the four pairs in the core.
     - The strip's sign-off reads 0.79% (5.5 mV) of static IR drop, against release 3.0's 0.63% and the 2% limit,
       with every other M6 strap, so the M8 offset stays.
   * - Y10
     - The plan counts 2,445 M2 tracks across the strip (88.02 um at 0.036 um). The kit's M2 has seven tracks a
       row, one of them under the rail, so there are 2,282, about 1,270 after the rails and adjustment, not 1,380.
       Every cut's figure was about 5% high.
     - low
     - The plan gives 2,282 tracks, 3,655 in all, and the cut figures again (2,190, 2,330 and 2,880 tracks, the
       template store's cut with 62 um of rows at its new place).
     - The global route's resource table in ``11_route.log``

The reader found the other cases sound on the first layout:

- Weight word at 1,000 ps at SS: ``weight_mid`` stands beside the lanes as planned, and its longest hop from
  ``weight_near`` is 121 um, under the plan's 190 um. No weight path is among the worst at the tree stage.
- Broadcast and clones: at global placement 19 broadcast endpoints missed (worst -166.9 ps, ``act_broadcast[29]``
  into lane 16, whose group stands at the far west above the south weight bank). Placement repair closed them,
  the clone stage split ``acc_first`` into seven copies and eight other registers into two or three, and the tree
  stage's worst setup is +25.7 ps, in the fitter's multiply.
- SRAM offsets: every offset of the tree stage lies inside its window at SS and FF. The closest is the even history
  bank at FF, 64.1 ps against 80 ps, which keeps room for the tree stage's estimate error of 12 ps.
- Hold at the port registers: the 143 clk port registers lie within 5.7 ps of their mean at SS and FF (50 ps
  allowed), and the budgets count from that mean.
- Taps: the 930 row pieces beside the macros are all at least 22 um long and carry taps at both ends, with at most
  49.9 um between taps of a row, as the checkerboard of 25 um gives.
- Outline: the die is 340.74 x 92.34 um (31,464 um2), and the tree stage's utilization is 54.1% to 54.3%.
- Abutment: every signal pin is on the west or east edge, and the abstract blocks M1 to M9 but not the kit's Pad
  layer, so the chip can reach every M9 strap from above.
- Clock period: the strip's func SDC sets ``core_period`` to 1000 ahead of the project's SDC.
