Verification
============

The top-level testbench ``tb/gigha_pur_tb.sv`` drives the block's ports only. Each run reads its stimulus and the
expected event words from ``tests/cases/NAME/``, which ``model/gen_cases.py`` writes from the reference model. The
bench checks every event word and the edge that launches its strobe on both lanes, that a lane's data is zero while
its strobe is low, every AHB-Lite response and read value, and the protocol of the two-cycle ERROR response. In
every hclk cycle it also checks that ``ahb_hrdata`` is known, is zero after the fabric reset and changes only at the
edge that ends a read with OKAY ("Gigha-PUR interface", Transfer timing). It prints the latency of every event word
and, in the workload run, the throughput.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - sustained random pulse train, the throughput figure and the activity for power
   * - ``pileup``
     - dense bursts, two pulses per cell, pulses across cell edges, registers rewritten while samples run
   * - ``swap``
     - three swaps under traffic between two different networks, requests at several period positions
   * - ``template``
     - template writes during fits
   * - ``ahb_errors``
     - reset values, wrong sizes, unaligned and unmapped addresses, slice staging, and 12 register reads cut by a
       core reset 8 to 10 cycles after they start, at four phases of the two clocks
   * - ``core_reset``
     - ``rst_n`` in mid-traffic and mid-transfer, samples restarted 24 cycles after ``rst_n`` rises, a network with
       a conv1 shift of 12 in bank 0
   * - ``fabric_reset``
     - ``hresetn`` while a weight commit waits for a swap, a register read in the first cycle after it
   * - ``gaps``
     - missing and off-phase sample valids, the sticky gap bit, then a quiet stretch and pulses on both sides of
       sample 65,536, 2,089 cells in all, so that stamps carry bit 16 of the sample count
   * - ``extremes``
     - saturation of the restorer, amplitude, confidences and offsets
   * - ``early_swap``
     - load and swap before any sample, a second request one period after a swap
   * - ``short_reset``
     - a one-cycle ``rst_n`` pulse during a weight commit
   * - ``run_after_swap``
     - ``RUN`` set right after a swap under traffic

The sign-off gives every run the core clock period of its design file. ``make bench`` runs the bench at the 1.0 GHz
grade's 1.0 ns (``design.json``) and ``make bench-1100mhz`` at the 1.1 GHz grade's 0.908 ns
(``design_1100mhz.json``). Both are in CI, and so are the runs outside the design files at 908 ps (Runs at 908 ps).

Event counter runs
------------------

From release 2.0 the bench and cases of release 1.3's event counter are the sources themselves (``tb/``,
``tests/cases/``), folded from release 1.3's patches, and ``signoff lock`` holds them to release 1.3's copies. The
bench marks a read of ``EVENT_COUNT`` by its own op flag and computes the expected count from the ports alone: it
counts the words on ``ev_valid`` in each core cycle, takes the hclk edge at which the request is raised from the
address phase, and counts up to the third ``clk`` edge after it ("Gigha-PUR interface", Counting and reading). A
count read waits one idle hclk cycle after an OKAY transfer, so that the take cycle follows from the ports, and the
bench fails a count read whose take cycle it cannot know.

.. list-table::
   :header-rows: 1

   * - run
     - count reads
   * - ``workload``
     - 5, mid-traffic and at the end
   * - ``pileup``
     - 7, of which 3 are taken in a cycle after one with two strobes and 3 in a cycle with two strobes; the run fails
       if either count is zero
   * - ``core_reset``
     - 6 and the first access after the reset, which ends ERROR until the handshake is possible again; the count is
       cleared and counts again
   * - ``fabric_reset``
     - 4, the first in the first hclk cycle after ``hresetn`` rises; the count is kept
   * - ``ahb_errors``
     - 2, with a write to 0xC24 that ends OKAY and changes nothing, ERROR at 0xC28, at 0xC25 to 0xC27 and for other
       sizes

``make event-count-fails`` (in CI) shows the bench failing two copies of the RTL written by
``tests/event_count/break_event_count.py``: a counter that counts two words of one cycle as one (``pileup``) and a
slave that still refuses 0xC24 (``ahb_errors``). No run sends more than 185 words, so the bench does not reach
counter bits 8 to 31 or the wrap. The proof below covers them.

Event counter proof
-------------------

``make counter-proof`` (in CI) proves ``EVENT_COUNT`` at the ports of ``pur_regs`` with SymbiYosys, unbounded and
for every count value. The harness ``tests/formal/event_count_check.sv`` reads the register at 0xC24 through
``rsp_rdata`` and leaves every other input free, with ``scan_en`` held low. The count gate and the read data gate
are the kit's cell model under multiclock. One global step is half a clk period, and the latch is open while clk
is low. Yosys' clock gate rewrite is turned off, so that the latch itself stays in the model. Every input may change
in either half period, which covers any synchronous driver.

.. list-table::
   :header-rows: 1

   * - property
     - proved by
   * - reads in two cycles in a row without ``rst`` differ by the number of ``event_strobe`` bits high in the first,
       modulo 2^32
     - PDR on the read port, k-induction
   * - a read in the cycle after ``rst`` returns 0
     - PDR on the read port, k-induction
   * - every read after the first read or a reset returns the expected count, whatever transfers lie between
     - PDR on the read port, k-induction
   * - 0xFFFFFFFF + 1 reads 0, 0xFFFFFFFF + 2 reads 1 and 0xFFFFFFFE + 2 reads 0
     - covers, reached

The k-induction task adds two lemmas that tie the counter register to the expected count. The PDR task needs none.
``pur_regs`` has no ``hresetn`` port, so the fabric reset is checked on the structure of the top
(``tests/formal/event_count_reset.ys``). With the event output kept as a box, the cone of the counter and its gate
reaches only ``clk``, ``rst_n``, ``scan_en`` and ``ev_valid``. With the register block kept as a box, the cone of
``ev_valid`` holds no ``hresetn``. The fabric reset therefore can neither clear the count nor gate its clock. It
changes the count only through the words that the register block's transfers let leave.

``make counter-proof-fails`` (in CI) shows both engines failing two copies written by
``tests/formal/break_counter.py``: a counter whose carry stops at bit 8 (0x1FFFE + 2 reads 0x1FF00) and one that
saturates at 0xFFFFFFFF. Not proved: the path on to ``ahb_hrdata`` and the cycle in which a read is taken (which the
bench checks), ``scan_en`` high, the cell's timing and the routed netlist (which ``make equivalence-clone`` ties to
the RTL). ``make counter-proof`` took 15 s and ``make counter-proof-fails`` 4 s.

Count wrap flag
---------------

``STATUS.COUNT_WRAP`` came in by ECO 2 and is now part of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/``, so
its checks run on the sources themselves. ``make counter-proof`` (in CI) proves it at the ports of ``pur_regs``
with ``tests/formal/count_wrap_check.sv``, in the same clocking as the counter proof. A reference flag follows the
count and the words of each cycle, and every ``STATUS`` read through ``rsp_rdata`` must return it.

.. list-table::
   :header-rows: 1

   * - property
     - proved by
   * - the flag sets in the cycle in which the count and that cycle's words reach 2^32, for steps of one and two
       words, and holds otherwise
     - PDR on the read port (count taken from the counter), k-induction (count known only from reads at 0xC24 and
       resets)
   * - it clears only on a write to ``STATUS`` with bit 5 set, and a wrap in the cycle of that write wins
     - PDR, k-induction
   * - ``rst`` clears it
     - PDR, k-induction
   * - 0xFFFFFFFF + 1, 0xFFFFFFFF + 2 and 0xFFFFFFFE + 2 set it, a wrap and a clear in one cycle leave it set, a
       clear alone and a reset clear it
     - covers, reached
   * - no ``hresetn`` reaches it but through the bridge's transfers
     - cone check of the top (``tests/formal/count_wrap_reset.ys``)

The cone check shows that ``hresetn`` reaches the flag only through a transfer that the bridge lets through, so a
fabric reset alone can clear it only by way of a write, which it cannot make. That a fabric reset only cancels a
request is read from the bridge's RTL and the bench's fabric reset case, not proved here. ``make
counter-proof-fails`` shows both engines failing a copy whose flag sets only when the count steps to exactly 0
(0xFFFFFFFF + 2 reads 0 at bit 5) and a copy in which the clear wins, and the cone check failing a copy in which
the fabric reset also resets the register block. The copies are written by ``tests/formal/count_wrap_break.py``.

The bench checks bit 5 in every ``STATUS`` read that ends OKAY (clear in every run, since no run reaches 2^32
words) and that ``SAMPLE_GAP`` stays set after a write of 1 to bit 5 alone and after a write of 0 (the gaps case).
``make count-wrap-bench-fails`` (in CI) shows it failing a copy whose bit 5 always reads 1 and one whose write of 1
to bit 5 also clears ``SAMPLE_GAP``. No bench run sets the flag, which the proof and the gate-level run cover.

``make count-wrap-gatesim`` runs the routed netlist four-state with the kit's cell models
(``tests/count_wrap/count_wrap_tb.sv``). It loads the network and templates over AHB-Lite and streams the workload's
samples, so the events leave through the pipeline. The only force sets the count's 32 flops to 0xFFFFFFF8 at the
end of the core reset (their next-state net in the cell models, for 41 cycles, until the count's gate has closed),
so that the first cell with two words steps the count from 0xFFFFFFFF to 1. It reads ``STATUS`` and ``EVENT_COUNT``
through the AHB-Lite port before the wrap, after it and after a fabric reset alone, writes 0x20 and reads bit 5
clear. ``make count-wrap-gatesim-fails`` synthesizes the RTL with the zero-only copy of ``pur_regs`` from the proof
above, runs the same test on that netlist and requires exactly one failure, at bit 5 after the wrap. Both run in
``make signoff``. The run sees the flag through reads only, so it does not show the exact cycle of the set or the
wrap meeting a clear, which the proof covers.

ECO equivalence
---------------

A metal-only ECO is made from the patches in ``eco/`` on release 3.0's routed database (none is pending, so
``make eco`` stops at once). ``make eco-equivalence`` folds the clones of the routed ECO netlist, gives each used
spare register its RTL register's name and proves the netlist equal to the patched RTL. ``make
eco-equivalence-fails`` moves the first input of each join (the gate that merges a new term into a routed net)
onto its second input's net, and the same proof must reject that copy. An ECO without a join has no such case.
Neither target is part of ``make signoff`` while there is no ECO.

Swap shift run
--------------

Networks A and B of the locked swap runs share every shift, so in those runs a shift loaded from the wrong bank
changes no event word. The case ``tests/cases/swap_shift`` adds a swap whose networks differ in every shift. It is
not a run of ``design.json``. ``tests/swap_shift/gen_case.py`` writes it from the reference model, and the locked
bench reads it with ``+test=swap_shift``.

The second network is B with conv1 one bit coarser, made up for by conv2, and with conv3 to conv6 at half their
weights and biases and one bit less of shift. On the model's calibration set it finds 98% of the pulses against
93% for A, with 0.12 spurious events a cell against 0.02.

.. list-table::
   :header-rows: 1

   * - network
     - conv1
     - conv2
     - conv3
     - conv4
     - conv5
     - conv6
   * - A
     - 8
     - 6
     - 7
     - 7
     - 6
     - 3
   * - rescaled B
     - 9
     - 5
     - 6
     - 6
     - 5
     - 2

Both banks are loaded before the first sample. Under traffic, the engine then swaps to rescaled B from cell 13 and
back to A from cell 24, and six pulses are placed in cells ``n-2`` to ``n+3`` around each first new cell ``n``
(37,853 cycles, 18 events). The generator also runs the model with the old bank's conv1 shift on cell ``n`` and
stops unless event words change. Four words change around each of the two swaps.

``make swap-shift-sim`` runs the bench on the RTL and requires ``BENCH PASS``. ``make swap-shift-sim-fails`` has
``tests/swap_shift/break_shift.py`` write a copy of ``rtl/pur_conv_engine.v`` in which ``c1_shift`` no longer loads
from the side read of word 62 in cycle 54, so the first cell of each new network takes the conv1 shift that word
62 of the old bank left there. The target requires the copy to differ from the RTL and the run to end with a count
of mismatches. On the working tree based on commit ``5b14fb1`` (release 1.1's RTL):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - copy without the side read's load
   * - ``swap_shift``
     - pass
     - fails, 8 mismatches in cells 11 to 27, exactly the model's words with the old shift on cells 13 and 24
   * - ``swap``
     - pass
     - pass
   * - ``core_reset``
     - pass
     - fails, 6 mismatches in cells 15 to 19 around its swap from a conv1 shift of 12 to 8
   * - ``run_after_swap``
     - pass
     - fails on an unknown ``ev_valid``, because the old bank was never loaded

The other nine locked runs pass the copy. We also tried three copies in which the conv3 shift, the conv4 and conv5
shifts, or the conv6 shift load from every read of word 62, not only from a read of the layer's own bank. The
``swap_shift`` run fails each of them, and all twelve locked runs pass them. The run takes under a second in the
simulator.

Swap boundary runs
------------------

The engine takes a pending swap request in cycle 51 of a period. A request that reaches it in cycle 50 is taken in
that period, and one that reaches it in cycle 51 or 52 a period later ("Gigha-PUR channel specification", Weight
bank swap). The cycle in which a bus write reaches the engine depends on the crossing, so on the ratio of the two
clocks, and a case placed for one clock misses the boundary at the other. The cases
``tests/cases/swap_boundary_1000mhz`` and ``swap_boundary_1100mhz`` are written from the reference model by
``tests/swap_boundary/gen_case.py``, with the bus operations placed for the bench clock of each grade's design file
(1,002 ps from ``design.json``, 908 ps from ``design_1100mhz.json``). They are not runs of either design file.

The case generator places its operations for a 1,002 ps clock unless told otherwise. A case can take another half
period (``Case(name, seed, half_ps)``), and ``model/gen_cases.py --period-ns 0.9079 --cases-dir FOLDER`` writes the
locked runs for another clock into a folder of their own. Without these options it writes the twelve locked cases
byte for byte as they are. For an exact swap the generator takes the core's take cycle of the ``CTRL`` write from the
two clocks, as it does for an ``EVENT_COUNT`` read, and the engine sees ``swap_req`` in the cycle after it.

Each case loads networks a and b and swaps three times under traffic, with one request reaching the engine in cycle
50, one in 51 and one in 52 of their periods. ``NEW_NET_CELL`` and ``STATUS`` are read after each swap, and the event
words carry the transition flags of cells ``n-3`` to ``n+2``. Pulses are placed around each first new cell ``n`` and
as a pair in every second cell elsewhere, so that double strobes come often. Six ``EVENT_COUNT`` reads are taken by
the rule of ``pileup`` at the grade's clock, three in the cycle after a double strobe and three in one. The generator
also runs the model with each swap's first new cell one cell off, as a request sampled a period early or late would
give, and stops unless event words change.

.. list-table::
   :header-rows: 1

   * - case
     - bench clock
     - requests reach the engine in cycle (period cycle)
     - first new cells
     - words changed one period off
   * - ``swap_boundary_1000mhz``
     - 1,002 ps
     - 35,989 (50), 36,630 (51), 37,271 (52)
     - 13, 24, 34
     - 5, 13, 11
   * - ``swap_boundary_1100mhz``
     - 908 ps
     - 35,989 (50), 36,694 (51), 37,335 (52)
     - 13, 25, 35
     - 9, 11, 5

``make swap-boundary-sim`` (in CI) runs each case at its clock on the RTL, with ``tests/swap_boundary/swap_probe.sv``
bound into the engine. The probe prints the cycle and period cycle of every request that reaches the engine after
the timeline has started, and of every take. ``tests/swap_boundary/check_run.py`` passes a run only if the bench
prints ``BENCH PASS``, the probe's lines equal those that the generator wrote beside the case (``swaps.txt``), the
requests reached period cycles 50, 51 and 52, and the bench took three reads after a double strobe and three in one.
A run without probe lines fails.

``make swap-boundary-sim-fails`` (in CI) runs the same target on copies written by
``tests/swap_boundary/break_copy.py`` and on the wrong clock. Each must fail:

- An engine that takes a pending request in period cycle 52 fails the bench at both clocks (17 and 16 mismatches),
  and the probe shows the takes in cycle 52.
- An engine that takes it in cycle 50 fails the bench at both clocks (4 and 7 mismatches).
- A read of ``EVENT_COUNT`` that also counts the words of its take cycle fails both runs with 3 mismatches, the
  reads taken in a cycle with a double strobe.
- The 1.0 GHz case at the 908 ps clock, on the RTL, passes the bench. Its requests reach the engine in period cycles
  50, 52 and 53 and only one read lands after a double strobe, so the check fails it. This is how a case placed
  for one clock passes at the other by chance (Design review, X2 and X10).

On the working tree based on commit ``3ff0824``, ``make swap-boundary-sim`` passed in 2 s and ``make
swap-boundary-sim-fails`` in 7 s. The locked ``pileup`` run at 908 ps takes only one of its three reads after a
double strobe. Written with ``--period-ns 0.9079`` into a scratch folder and run at 908 ps, it takes three and
three.

Mutants
-------

On release 2.0's RTL, with the event counter in the sources, the sign-off's draw caught 28 of 30 mutants over all
modules and 19 of 20 in control logic. The survivors are the three below. One mutant fell in the counter's clock gate
enable (``|event_strobe`` stuck at 0) and the workload run caught it; none fell in the counter's incrementer or its
read decode, whose every bit the counter proof covers.

On the RTL of release 1.1, with the clock gates for power, the sign-off's mutant draw catches 28 of 30 mutants over
all modules and 19 of 20 in control logic (the whole sign-offs of the layouts of ``ce5b97b`` and ``5cf84b4``). The draw
depends on the RTL, so it differs from release 1.0's, where 29 of 30 and 19 of 20 were caught. Its three survivors
are ``c1_valid`` and ``load_taps``, as in release 1.0, and the reset value of ``fetch_read`` stuck at 1. That new
mutant opens the clock gates of ``weight_near`` and ``weight_mid`` in and after reset without a bank read, which
changes no port, so no bench run can see it. ``make gating-sim`` catches it: it judges every edge that those gates
pass against a weight-bank read at the edge before (Clock gating, below). The sign-off's draw runs the bench alone,
so it still counts the mutant as a survivor.

For release 1.0 we ran

    signoff run signoff/gigha_pur.toml --only lock,design,bench,coverage,mutants

on the working tree based on commit ``09cc057``, and all five checks passed (3 min 7 s). The twelve bench runs took
3.6 s together in Verilator (the ``gaps`` run 1.0 s) against the 40 s allowed, and coverage stayed at 99.8% of lines
and 99.1% of branches. A run on the tree based on ``37fce8a`` gave the same counts. The two survivors of the
earlier draw that a longer or sharper run could reach were caught then.

.. list-table::
   :header-rows: 1

   * - mutant
     - before
     - now
   * - ``u_sample_in.count_q[16]`` stuck at 0
     - survived, the longest run had about 20,000 samples
     - caught by ``gaps``, whose stamps after sample 65,536 carry the bit
   * - ``!core_reset`` stuck at 1 in the load of ``ahb_hrdata``
     - survived, argued equivalent at the ports
     - caught by ``ahb_errors``: ``ahb_hrdata`` takes the cut read's data during the ERROR response
   * - ``c1_valid`` inverted in a conv1 row write enable of the engine
     - survived
     - survives the draw, argued equivalent at the ports, caught by the conv1 row check of ``make gating-sim``
   * - ``load_taps`` stuck at 1 for ``u_fitter.operand_round_q``
     - survived
     - survives the draw, proved equivalent at every compared output by ``make mutant-proof``

The ``ahb_hrdata`` mutant shows only when the core's acknowledge of a read and the synchronized core reset reach the
slave at the same hclk edge. Which reset delay does that depends on the phase of the read against the clocks, so
the run repeats the cut read at four phases with three delays each. In four of the twelve trials the mutant loads
the read data during the ERROR, and the bench's ``ahb_hrdata`` check fails.

The survivors and why no bench run catches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it survives
   * - ``c1_valid`` inverted in the write enable of conv1 row 13 (odd cell, position 5)
     - The row is written one cycle late and then rewritten with the same data until position 6 arrives, because
       ``pur_conv_front`` holds ``c1_data`` and the row tag between its strobes. conv2 reads the row 30 and 31
       cycles after the strobe (seen in the workload run), long after either write. The row gets different data
       only when a core reset falls on position 5 of an odd cell, and then only period -1 reads it before cell 1
       rewrites it. Period -1 stores nothing, because every store waits for its warm-up count. This is argued
       from the RTL and not proved. ``make gating-sim`` fails on it, because its conv1 row check requires every
       row to load at exactly the edges that sample its strobe, and its ``-fails`` target shows that the bench
       alone passes it.
   * - ``fetch_read`` reset value stuck at 1 (release 1.1)
     - The flag only enables the clock gates of ``weight_near`` and ``weight_mid``. Opened in reset, they load the
       read port of a bank that was not read, and the parameter refresh after reset overwrites every register
       that takes ``weight_near`` before it is used. ``make gating-sim`` fails on it, and its ``-fails`` target shows
       that the bench alone passes it.
   * - ``load_taps`` stuck at 1 for ``u_fitter.operand_round_q``
     - Proved equivalent at every compared output, see below. The extra loads come in fitter steps 2, 3, 5, 6, 10,
       11 and 16, and every product that reaches an output (the correlations of steps 5 and 10, the rebuilt pulses
       of steps 8, 9 and 13 to 16) takes a rounding term loaded in the step just before it, which both designs load
       alike.

The ``load_taps`` mutant reaches only the fitter, the validator and, through the residual flags, the event output,
so the proof covers those three units. ``make mutant-proof`` runs it in Yosys and SymbiYosys. At every run,
``tests/formal/make_copies.py`` writes copies of ``pur_fitter.v``, ``pur_validator.v`` and ``pur_event_out.v`` from
``rtl/`` into ``FORMAL_DIR`` (``build/formal`` by default), changed alike for both designs:

- Each clock gate becomes the enable of the registers behind it.
- The template store's read data is a free input that both designs share. The store's enables, address and write
  data are compared as outputs, so the shared read data holds only because they are proved equal.
- Each lane's 16 by 16 product is a free input that both designs share, so the multipliers drop out. The
  multiplier operands are compared as outputs, so the substitution holds only because they are proved equal.
- ``scan_en`` is held at 0, as in the sign-off's draw.
- The fitter's ``step_q`` and the event output's ``delay_q`` are brought out as ports for the invariants below.

A top around the three units drives ``res_valid`` and ``accept`` as the engine and the picker do. A result is
given only when a free request input is high, no fit is running and 64 cycles have passed since the last result,
because the engine takes a result only in cycle 5 of its 64-cycle period. ``accept`` loads a free decision with
each result and clears in reset, as the picker's registers do. ``make environment-sim`` (in CI) checks these
assumptions in every bench case, ``swap_shift`` and ``lane_one`` on the RTL: results at least 64 cycles apart, none
while a fit runs, and ``accept`` changing only in the cycle after a result or a reset. ``make environment-sim-fails``
shows the check failing on an engine that takes a result twice a period and on a picker whose decision follows the
engine in every cycle. The ``workload`` bench run alone passes that picker.

Every cycle, the proof compares ``amp0``, ``amp1``, ``amp_sat``, ``rd_en``, ``rd_live``, the history and template
ports, the multiplier operands and the event words (``ev_valid`` and ``ev_data``). The validator's residual flags
are not compared as such. After a core reset in mid-fit they differ between the designs until the next cell with
an accepted candidate rewrites them, and the event output takes them only into the word of an accepted candidate.

The mutated copy differs from the other in one line, the condition ``end else if (load_taps) begin`` of
``rtl/pur_fitter.v`` that the sign-off's mutant report names, which becomes ``1'b1``. The copies find the line by
its text rather than its number. The mutant changes that condition only in the logic of ``operand_round_q``, so in
both copies the always block that loads ``operand_b_q`` and ``operand_round_q`` is first split in two, and
``operand_b_q`` keeps ``load_taps``. The rounding term, the products, the validator's residual
registers and flags, and the logic from them to the next registers are given private names, so ``equiv_make``
leaves them out and pairs the other signal bits of the two designs by name. The registers themselves keep public
names for the flag step below, and the mutated copy's are renamed, so they stay unpaired too.

The proof has four steps:

- Base case. A bounded check of 11 steps from equal zero states (SymbiYosys with ABC's ``bmc3``).
- Control invariants. The top asserts that ``delay_q`` is at most 19, that bit n of ``step_q`` is set exactly
  when ``delay_q`` is 20 - n, and that the result wait is ``delay_q`` + 44 while ``delay_q`` is not zero.
  SymbiYosys proves them on each design by k-induction (``smtbmc``, depth 2) from the zero state.
- Induction step. ``equiv_simple -set-assumes -seq 5`` proves every pair from equal pairs in the five cycles
  before, with the proved invariants as assumptions. It leaves the four residual-flag bits of the event words
  (``ev_data[63]`` and ``ev_data[127]``, at the top and in ``u_event_out``) open. The step then joins every proved
  pair into one signal, turns each open pair into an assertion and writes the design out for the flag step.
- Flag step. SymbiYosys (``smtbmc`` with Yices, k-induction at depth 3, from zero states) proves the open pairs
  on that design. Five lemmas on the unpaired registers lead up to them, each proved in a task of its own with
  the invariants and the lemmas before it as assumptions (``tests/formal/load_taps_lemmas.sv``).

The lemmas hold in a fit with an accepted candidate, where ``fit_live`` keeps the multiplier clocked:

.. list-table::
   :header-rows: 1

   * - task
     - asserts, with the earlier tasks' lemmas assumed
   * - ``round``
     - the rounding terms agree in fit steps 13 to 17, since both designs load the same term in steps 12 to 15
   * - ``products``
     - the products agree in steps 14 to 17
   * - ``residuals``
     - the validator's residual registers agree in steps 15 to 17
   * - ``groups``
     - the group sums agree in steps 16 and 17
   * - ``flags``
     - flag 1 agrees from step 17 and flag 0 once ``delay_q`` is 2, until the words leave at ``delay_q`` 1
   * - ``words``
     - the open pairs

The target passes only if the base case reports ``No output asserted in 11 frames`` and ``DONE (PASS, rc=0)``, both
invariant proofs report ``successful proof by k-induction`` and ``DONE (PASS, rc=0)``, Yosys reports how many
pairs it proved and left open, all six flag tasks report ``successful proof by k-induction`` and
``DONE (PASS, rc=0)``, and every step exits with 0 within ``PROOF_TIME_LIMIT`` (1,200 s for each step). A
time-out, a crash, an open pair that is not an event-word bit or an undecided flag task fails it.

``make mutant-proof-fails`` runs the same target with ``LOAD_TAPS=held-at-0``, which holds the condition at 0
instead and so drops the rounding of the rebuilt pulses. It passes only if the bounded check fails with a
counterexample (``DONE (FAIL, rc=2)``). The first differences are in ``remain1_q`` and the multiplier operand A at
step 10, after candidate 0's pulse is subtracted from window 1 without rounding in step 9. This target stops at
the failed base case, so the later steps are not run on that copy.

We ran both targets, one after the other, on the working tree based on ``31fce4e``, with Yosys 0.69+post,
SymbiYosys 0.68 and Yices 2.7.0, and ``FORMAL_DIR`` pointing to a scratch folder outside ``build/``:

    make mutant-proof FORMAL_DIR=<scratch>
    make mutant-proof-fails FORMAL_DIR=<scratch>

.. list-table::
   :header-rows: 1

   * - target and step
     - result
   * - ``mutant-proof``, base case
     - ``No output asserted in 11 frames``, ``DONE (PASS, rc=0)``, 207 s
   * - ``mutant-proof``, control invariants
     - ``successful proof by k-induction`` on both designs, ``DONE (PASS, rc=0)``, 2 s
   * - ``mutant-proof``, induction step
     - 8,344 pairs, 8,340 proven and 4 left open (the four flag bits), 408 s
   * - ``mutant-proof``, flag step
     - ``successful proof by k-induction`` and ``DONE (PASS, rc=0)`` in all six tasks, four at a time, 16 s
   * - ``mutant-proof``, whole target
     - passed, 633 s
   * - ``mutant-proof-fails``, base case
     - counterexample at step 10, ``DONE (FAIL, rc=2)``, 25 s for the whole target

A flag that leaves with an event is written in fit step 16 or 17 from a product whose rounding term was loaded in
step 12 or 13, so its proof needs about nine cycles and the invariants, which tie the event delay to the fit's
step. ``equiv_simple`` brings none of the assumptions into the cones of the flag pairs, and with ``-seq 10`` or
``-seq 14`` it still leaves them open, so the flag step proves them instead.

Joining the proved pairs into one signal is sound only if their proof does not rest on the open pairs.
``equiv_simple`` proves each pair with every other pair, open or not, taken as equal in the cycles before. The
open pairs are bits of ``ev_data``, which only the hold muxes of the event registers read, each bit for itself.
The induction step checks both, and fails if any other pair is left open. The proved pairs therefore hold in
every state reachable from equal zero states without the open ones. In the flag step each lemma is proved with
only the lemmas before it assumed, so no task assumes what it asserts.

Without the lemmas the flag pairs were not decided. On the joined design, k-induction of the four pairs alone
(``smtbmc`` with Yices) was stopped after 8 minutes at depth 12 and after 10 minutes at depth 10, and ABC's ``pdr``
after 10 minutes. The pairs asserted together with all five lemmas (depth 3 and 5) gave no answer in 2 to 3
minutes. In each of these the solver has to show that two copies of the rebuild and the validator's adder trees
give the same result from registers that agree only in some steps, and in tasks of their own each lemma needs
only one such step. To see that the lemmas are not vacuous, we started the rounding lemma at step 11, where the
mutant's term differs, and dropped the accepted candidate from the flag lemma. Both tasks then fail their
induction (``DONE (UNKNOWN, rc=4)``).

The mutant is therefore proved equivalent at every compared output, under the edits listed above and for designs
that start from equal zero states. The proof covers neither scan shift nor a start from other register values.

For the ``c1_valid`` mutant no such proof was found. The equivalence checker compared each mutated RTL, synthesized
with the project's synthesis script, against the flat reference of the unchanged RTL, with both clocks listed,
``scan_en`` held at 0 and registers free to pair in any way. This job proves the unchanged synthesis equal (52 s) and
finds the ``ahb_hrdata`` mutant different at ``ahb_hrdata`` (145 s), but it found no relation between the registers
for the ``c1_valid`` mutant after 946 s. It also ended without an answer on the ``load_taps`` mutant (165 s, and
1,800 s with both resets named). The difference of the ``c1_valid`` mutant after a reset runs through the whole
lane array in period -1, so pairing registers cannot prove it, and a proof would need the warm-up count as an
invariant. The sign-off's draw runs the bench alone, so it still counts the ``load_taps`` mutant as a survivor,
which ``make mutant-proof`` proves equivalent.

Clock gating
------------

The SRAMs are clocked through gates enabled by their chip enables, and the idle register groups, the MAC lane
groups and the fitter's registers behind gates (``doc/plan.rst``, Power and Power at the operating point).
``make gating-sim`` (``tests/gating/``) runs every bench run of ``design.json`` on the RTL, unchanged, with checks
bound into every clock gate, every SRAM wrapper, the gated read registers and the conv1 rows, and one scan shift run
of its own, since the bench never raises ``scan_en``. Every bench case, with ``swap_shift`` and ``lane_one``, also
runs without the bound checks from three random start states (fixed seeds) and from all ones.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - SRAM access
     - a cycle with the macro's chip enable set has no macro clock edge, or the macro takes other enables, address or
       data than the ungated macro would have
   * - SRAM gate closed
     - the macro clock has an edge without its chip enable while ``scan_en`` is low
   * - scan shift
     - any of the 74 gates misses an edge while ``scan_en`` is high, or an SRAM's chip or write enable is high then
   * - read registers
     - ``weight_near``'s gate passes an edge without a weight-bank read at the edge before, ``weight_mid``'s without
       an edge of ``weight_near``'s, or the port and history read gates without a read of their SRAM
   * - conv1 rows
     - a row loads at an edge that does not sample ``c1_valid`` high with the row's tag, or misses such an edge
   * - poisoned read data
     - any bench run fails when each SRAM's read data is forced unknown after every edge without an access, as the
       ungated macro showed it, so that a register loading a read word a cycle late still fails the bench
   * - start states
     - a run from a random or all-ones start fails the bench, or did not start from the state it was given (read
       from the event output register at the first edge)
   * - duties
     - a chip enable of the template store or history banks, or a lane or fitter gate, is open in more than 5% over
       this RTL's duty in the workload run, as a lost power enable would be

The run also writes the duty of every gate and chip enable in the workload run (``duty.txt``), which
``runs/power.rst`` quotes. ``make gating-sim-fails`` shows each check failing on a copy of the RTL written by
``tests/gating/break_gate.py`` and ``break_enable.py``: a weight-bank gate enabled a cycle late, a template store
gate that never closes, a history macro clocked after the flops, a lane gate without its test enable, conv1's shift
taken from a bank a cycle late (the plain bench passes it, the poisoned run fails), ``fetch_read`` reset to 1 (the
sign-off's surviving mutant, which the plain bench passes), ``weight_mid``'s gate enabled a cycle late, conv1 row 13
written a cycle after its strobe (the ``c1_valid`` mutant, which the plain bench passes), the event data gate
without ``rst`` in its enable (fails ``workload`` from ``random1`` only) and ``fit_live`` held high (fails the duty
bounds only).

On the working tree based on commit ``72e592d``, ``make gating-sim`` passed in 35 s (107 checks): 12 plain and 12
poisoned bench runs and the scan run with 74 gates and 5 SRAMs each, the 56 runs from start states, and the 23 duty
bounds. The read-register checks judged 479,016 loads of ``weight_near``, 478,988 of ``weight_mid``, 15,092 of the
history read words, 62 of the weight port read and 26 of the template port read, and each conv1 row loaded 3,718 to
3,746 times. The port reads are few, so those two checks are thinly exercised. ``make gating-sim-fails`` passed in
50 s. Both targets run in ``make ci``.

Runs at 908 ps
--------------

``make swap-shift-sim``, ``make lane-one-sim`` and ``make gating-sim`` take the 1.0 GHz grade's period from
``design.json``. ``make sims-908`` (in CI) runs all three again at the 1.1 GHz grade's bench clock (0.9079 ns from
``design_1100mhz.json``, exactly 908 ps), each in a folder of its own under ``908/`` in the verification folder. It
fails unless every bench run's log shows the 0.908 ns clock. The cases keep their bus operations placed for
1,002 ps, as the locked bench runs at 908 ps do (Bench runs).

We ran both periods one after the other on the working tree based on commit ``c74eb60``, beside a sign-off run on
the same machine.

.. list-table::
   :header-rows: 1

   * - target
     - at 1,002 ps
     - at 908 ps
   * - ``make swap-shift-sim``
     - ``BENCH PASS``, 1 s
     - ``BENCH PASS``, under 1 s
   * - ``make lane-one-sim``
     - ``BENCH PASS``, under 1 s
     - ``BENCH PASS``, 1 s
   * - ``make gating-sim``
     - 107 passed, 0 failed, 50 s
     - 107 passed, 0 failed, 50 s (the 23 duty bounds included)
   * - ``make sims-908``
     -
     - passed, 82 bench runs at 908 ps, 52 s

The three add 52 s to ``make ci``. The 84 check lines of the gating report read the same at both clocks but one,
where the poisoned ``short_reset`` run counts one SRAM cycle more at 908 ps (132,565 against 132,564).

Four-state run
--------------

``make four-state`` simulates the newest netlist of the flow (the routed ``final.v``, and the cloned placement netlist ``9_clone.v`` in CI)
with the kit's cell models, timing checks off and every register and memory starting at X. The run repeats the
setup of the workload bench run through the ports:

- ``rst_n`` is held low for 32 core cycles and ``hresetn`` for 8 hclk cycles.
- The 128 template words and the network of ``tests/cases/network/bank_a.hex`` are written through AHB-Lite (768
  slice writes), with a weight read-back, an unmapped read that must end with ERROR and a reset value read.
- ``CTRL.SWAP`` is written before the first sample, so the swap is taken at once, and ``RES_THRESH`` is set to 1200
  and ``RUN`` to 1.
- The samples of the workload run are streamed from its first valid line, and every strobe is compared with the
  workload run's expected word for its cell and lane, for cells 0 to 40.
- Then ``scan_en`` rises and each of the 16 chains shifts its own pseudo-random pattern from ``scan_in``, chains 0
  to 14 on ``clk`` and chain 15 on ``hclk``. The chain lengths and parities come from
  ``tests/scan/scan_chains.py``, which traces the netlist against the chain report of the flow.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``ev_valid``, ``ev_data``
     - known (no X or Z) in every core cycle from the end of reset to the end of the functional part
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - known in every hclk cycle over the same span
   * - transfers
     - every response and read value as expected, ``ahb_hreadyout`` high within 200 hclk cycles
   * - events
     - every strobe matches a word of the workload run, none of cells 0 to 40 is missing, and at least one leaves
   * - ``scan_out`` in shift mode
     - on every chain, from as many shifts as the chain has flops on, the pattern comes back known and unchanged
       for at least 128 shifts

``scan_out`` in functional mode is only reported, because the chains end on data registers without reset. The log
gives the unknown cycles of each port, the matched events and, for each chain, the bits checked, wrong and unknown.

We ran ``make four-state`` with ``BUILD``, ``VERIF_DIR`` and ``NETLIST_FINAL`` pointing to a copy of the routed
netlist and chain report of the build of the working tree based on commit ``09cc057``.

.. list-table::
   :header-rows: 1

   * - figure
     - routed ``final.v``
   * - core cycles checked, unknown ``ev_valid``, ``ev_data``
     - 19,689, 0, 0
   * - hclk cycles checked, unknown ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - 7,876, 0, 0, 0
   * - transfers, errors
     - 776, 0
   * - events matched, wrong, missed
     - 14, 0, 0
   * - chains carrying the pattern
     - 16 of 16 (129 to 136 bits on chains 0 to 14, 804 on chain 15)
   * - ``scan_out`` unknown in functional mode (not judged)
     - 17,118 of 19,689 core cycles
   * - run time
     - 20 s in the simulator and 24 s for the target, beside a mutant draw

The routed netlist of the build based on ``37fce8a`` and its placed netlist gave the same counts but for ``scan_out``
in functional mode, in 2 s of simulation and 4 s for the target on an idle machine.

``make four-state-fails`` cuts the D input of the registers that drive ``ev_valid[0]`` and ``ev_data[100]``
(``tests/four_state/cut_control.py``) and requires the run to fail with ``ev_valid unknown in N of`` and
``ev_data unknown in N of`` for a nonzero ``N``, and with ``FOUR-STATE FAIL``. On both netlists it reported 19,689
of 19,689 cycles for each port.

The run starts from X only and not from random values, has no delays, uses the project's behavioural models of the
SRAM macros, shifts at the functional clock periods and simulates no scan capture.

scan_en depth
-------------

The tree stage gives ``scan_en`` a tree of its own (``flow/scan_enable.tcl``). It halves the loads into groups of at
most ``SCAN_ENABLE_LEAF_SIZE`` (48) under a leaf buffer and the buffers of each level into groups of at most
``SCAN_ENABLE_FANOUT`` (8) under the level above, up to one root, which a buffer beside the port drives. The number
of groups follows from the number of loads alone, so the depth does too. On release 3.0, 11,788 ends give 256 leaves,
then 32, 4 and the root, and with the port's buffer every end is planned 5 cells from the port.

``make scan-enable-depth`` traces ``scan_en`` in the routed DEF (``$(BUILD)/final.def``, so ``BUILD=folder`` runs it
on another build) through buffers and inverters to every end, with the kit's LEFs for the pin directions. For each
leaf it writes the SE pins under it by their number of cells from the port (``scan_enable_depth.txt`` in the
verification folder), and it prints the rest. A chain is a group of cells under the tree that the tree stage did not
build, counted from the first such cell down. A chain fails the check when it holds an inverter on the way to an SE
pin (an inverter pair, since SE must see ``scan_en`` upright) or takes an SE pin deeper than planned. The check also
fails on an SE pin that sees ``scan_en`` inverted, on one that neither ``scan_en`` nor a tie cell drives, and on a
tree whose number of levels is not the planned one. A single inverter that gives logic the inverted ``scan_en`` and
reaches no SE pin is listed but not judged. The target passes only when the number of failing chains equals
``SCAN_ENABLE_KNOWN_CHAINS`` (0 when it is empty).

We ran it on release 3.0's routed DEF (md5 ``af7afd82``) with ``BUILD`` pointing to that build. It took 3 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
   * - ends, SE pins among them
     - 11,788, 11,778
   * - tree as built
     - port buffer, then 1, 4, 32 and 256 buffers, as planned
   * - SE pins 5 cells from the port
     - 9,829
   * - chain 1
     - ``_075245_`` (INVx1) under leaf ``scan_en_buffer_0_196``, 54 cells (2 inverters, 52 buffers), 1,949 SE pins
       9 to 23 cells from the port, 2 logic inputs
   * - inverters not judged
     - ``rebuffer62`` under ``scan_en_buffer_0_231`` (3 logic inputs), ``rebuffer7110`` under
       ``scan_en_buffer_0_251`` (1 logic input)
   * - SE pins tied low off the tree
     - 52 (the spare flops and clock gates)

The review (Design review, X4) counted three INVx1 from placement under three leaves, and only one of them heads a
chain. ``_075245_`` is the inverter that synthesis put on ``scan_en`` for the logic that needs it inverted.
Placement's repair hung 1,949 SE pins under it, behind a buffer, a second inverter (``rebuffer5``) and 51 more
buffers. ``rebuffer62`` and ``rebuffer7110`` are repair's copies of that inverter and drive only AND and AO gate
inputs, 6 cells from the port. Release 3.0 therefore lists one chain (``SCAN_ENABLE_KNOWN_CHAINS`` is 1), and with an
empty list the target fails with ``FAIL: 1 chain under the tree, 0 listed``.

``make scan-enable-depth-fails`` (in CI) runs the check on ``tests/cases/scan_enable_chain.def``, a tree of four
leaves at 4 loads a leaf and 2 a buffer (4 cells from the port), with an inverter pair under leaf 3 that takes two
SE pins 8 cells deep, a single inverter to a NOR2 input under leaf 0 and a spare flop tied low. With no chain listed
the check must fail and print the chain, with two listed it must fail on the count, and with one listed it must pass.

On the strip of release 3.1 (routed DEF md5 ``72c0a2a6``, ``make PART=strip scan-enable-depth``) the check passes
with no chain listed: the tree stage takes placement's inverters off ``scan_en`` as well as its buffers
(``SCAN_ENABLE_INVERTERS``), and the six loads that take ``scan_en`` inverted hang on one inverter from the port,
which the check reports as not a chain. A trunk of three buffers carries the port's buffer on the east edge to the
root 188 um away, so the plan counts 8 cells from the port, and all 11,778 SE pins lie 8 cells from it.

Strip derivative
----------------

The strip (``make PART=strip``) is release 3.0's RTL, so the bench, the cases, the proofs and the RTL runs above
serve it unchanged; ``signoff/gigha_pur_strip.toml`` runs the bench at 1.0 GHz from ``design.json``. The project's
checks of a layout run on the strip's own build in ``build/strip/`` (``make signoff-strip``): the scan shift
simulation through all 16 chains, the four-state run, ``make targets`` with the strip's utilization band of 52 to
56%, the spares check, the cloned netlist's equivalence and its failure cases, the gate-level wrap run and its
failing netlist, the view checks and their failure cases, and the ``scan_en`` depth check. The floorplan check takes
``--part strip`` and rejects ``tests/cases/bad_strip_floorplan.def``. CI runs the strip's flow through placement,
the equivalence check of its placed netlist, ``signoff --early`` on its placed DEF and its floorplan check beside
release 3.0's checks.
