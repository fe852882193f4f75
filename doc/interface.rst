Gigha-PUR interface
===================

This note gives what is seen at the ports and registers of ``gigha_pur``, fully enough to verify from. The
arithmetic behind the event words is in ``doc/plan.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - description
   * - west
     - ``s_valid``
     - in
     - 1
     - clk
     - sample strobe, every second cycle, 380 ps input delay
   * - west
     - ``s_data``
     - in
     - 12
     - clk
     - unsigned ADC code, 380 ps input delay
   * - east
     - ``ev_valid``
     - out
     - 2
     - clk
     - one strobe per lane, registered, no back-pressure, 500 ps output delay
   * - east
     - ``ev_data``
     - out
     - 128
     - clk
     - lane ``j`` in bits ``64j+63`` to ``64j``, registered, zero while its strobe is low
   * - north
     - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - north
     - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, released on an hclk edge
   * - north
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs, 1.1 ns input delay
   * - north
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs, registered, 1.1 ns output delay
   * - south
     - ``clk``
     - in
     - 1
     -
     - core clock, 1.1 GHz or 1.0 GHz by speed grade
   * - south
     - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to both clocks
   * - south
     - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk, hclk
     - chains 0 to 14 on ``clk``, chain 15 on ``hclk``

The edges above are release 3.0's. The strip of release 3.1 (``gigha_pur_strip``) has the same ports with the same
directions, widths, clocks and timing, on two edges only, because its north and south edges abut the neighbouring
channels in the column and no pin there could be reached. This departs from the specification's AHB-Lite port on
the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports of the strip, south to north
   * - west
     - ``s_valid``, ``s_data``
   * - east
     - ``ev_valid[0]``, ``ev_data[63:0]``, ``ev_valid[1]``, ``ev_data[127:64]``
   * - east
     - ``scan_in`` and ``scan_out`` of chains 0 to 7, ``rst_n``, ``clk``, ``scan_en``, chains 8 to 14
   * - east
     - chain 15, ``hresetn``, ``hclk``, ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``, ``ahb_htrans``, ``ahb_hsize``,
       ``ahb_haddr``, ``ahb_hreadyout``, ``ahb_hresp``, then ``ahb_hwdata`` and ``ahb_hrdata`` bit by bit

Sample input
------------

``s_valid`` and ``s_data`` are registered every cycle. The first ``s_valid`` after the core reset ends gets sample
count 0 and fixes the slot phase. The readout controller must hold ``s_valid`` low for at least 24 cycles after
``rst_n`` rises, and starts the streams of all channels in the same cycle. A slot without ``s_valid`` repeats the
previous code, and a ``s_valid`` off the slot phase is ignored. Both set ``STATUS.SAMPLE_GAP``. Call the cycle in
which the input register holds such a slot or ``s_valid`` the gap's cycle (one cycle after the ports carry it). The
flag is set at the end of the cycle after it, so a read taken from the second cycle after the gap's cycle shows it.

Event output
------------

Each accepted candidate of cell ``c`` leaves on lane ``j`` (its candidate number) with ``ev_valid[j]`` high for one
cycle. The strobe is launched by the 352nd clock edge after the edge that captured sample ``32c`` into the input
register. Both lanes of a cell leave in the same cycle. A lane's ``ev_data`` bits are zero in every cycle in which
its strobe is low. The event word format is in ``doc/plan.rst`` (Event word).

AHB-Lite slave
--------------

The slave takes 32-bit single transfers. ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not ports, because the slave
would not read them. A transfer is seen when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or
SEQ) at an hclk edge. The slave inserts wait states with ``ahb_hreadyout`` low until the core side has answered.

.. list-table::
   :header-rows: 1

   * - address
     - target
     - access
   * - 0x000 to 0x7FF
     - shadow weight bank, word ``addr[10:5]``, slice ``addr[4:2]``
     - read, write
   * - 0x800 to 0xBFF
     - template store, word ``addr[9:3]``, slice ``addr[2]``
     - read, write
   * - 0xC00 to 0xC27
     - registers below
     - as listed
   * - 0xC28 to 0xFFF
     - none
     - ERROR

A transfer gets the two-cycle ERROR response when its address is unmapped, ``ahb_hsize`` is not 2 (word), or
``ahb_haddr[1:0]`` is not zero. Such a transfer has no effect.

Weight and template words are written by slices. Slice ``s`` is bits ``32s + 31`` to ``32s`` of the word. Slices 0 to
6 of a weight word and slice 0 of a template word are held in staging registers in the core, and the write of the last
slice (7 for weights, 1 for templates) commits the whole word with the staged slices. One set of staging registers
serves every weight word and one every template word. ``rst_n`` clears them to zero. Each slice write replaces its
staging slice, so slices may come in any order and a word may be rewritten without writing every slice again. A read
returns the selected slice of the word as stored in the memory, not the staging register.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - description
   * - 0xC00
     - ``CTRL``
     - 0 ``RUN``, 1 ``SWAP``
     - RW, ``SWAP`` write 1
     - 0
     - A write that sets ``RUN``, taken in cycle ``T``, opens the peak picker in cycle ``T + 513``: cells whose
       decision cycle is ``T + 513`` or later are accepted, and ``STATUS.PICKER_OPEN`` reads 1 from then. A write
       that clears ``RUN`` closes it in cycle ``T + 1``. Writing 1 to ``SWAP`` requests a bank swap, and ``SWAP``
       reads as ``STATUS.SWAP_BUSY``.
   * - 0xC04
     - ``STATUS``
     - 0 ``ACTIVE_BANK``, 1 ``SWAP_BUSY``, 2 ``STARTED``, 3 ``PICKER_OPEN``, 4 ``SAMPLE_GAP``, 5 ``COUNT_WRAP``
     - RO, bits 4 and 5 write 1 to clear
     - 0
     - active network's bank (conv6's), swap pending or in progress, timeline started, picker open, sticky gap,
       sticky ``EVENT_COUNT`` wrap (from release 2.1)
   * - 0xC08
     - ``NEW_NET_CELL``
     - 31 to 0
     - RO
     - 0
     - first cell of the newest network, low 32 bits
   * - 0xC0C
     - ``BL_THRESH``
     - 11 to 0
     - RW
     - 16
     - baseline acceptance threshold, ADC codes
   * - 0xC10
     - ``GAIN``
     - 7 to 0
     - RW
     - 0x10
     - restorer gain, 4 fractional bits
   * - 0xC14
     - ``CONF_THRESH``
     - 7 to 0
     - RW
     - 0
     - confidence threshold, signed
   * - 0xC18
     - ``SEP_MIN``
     - 9 to 0
     - RW
     - 32
     - same-cell separation, 1/32 sample
   * - 0xC1C
     - ``SHIFTS``
     - 4 to 0 ``FIT_SHIFT``, 12 to 8 ``REBUILD_SHIFT``
     - RW
     - 14, 14
     - fit and rebuild shifts
   * - 0xC20
     - ``RES_THRESH``
     - 15 to 0
     - RW
     - 0xFFFF
     - residual threshold, 1/8 ADC code
   * - 0xC24
     - ``EVENT_COUNT``
     - 31 to 0
     - RO
     - 0
     - event words sent since the core reset ended, modulo 2^32 (from release 1.3)

Unused register bits read as zero, and writes to them are ignored. A write taken in cycle ``T`` is seen by the core
from cycle ``T + 1``, so a capture in cycle ``T`` takes the old value, and a ``CTRL.SWAP`` request reaches the bank
swap engine in ``T + 1``. The restorer captures ``GAIN`` and ``BL_THRESH`` at each cell's first sample, and the
picker, fitter and validator capture ``RUN``'s state and their registers at the cell's decision cycle ``t0 + 332``. A
value written while samples run therefore acts from the next cell that reaches the unit.

``EVENT_COUNT`` is new in release 1.3. Release 1.2 has no register at 0xC24 and answers ERROR there, as in the
whole range from 0xC24 to 0xFFF. The count adds one for each lane whose ``ev_valid`` bit is high in a core cycle,
so a cell whose two candidates leave together adds two. ``rst_n`` clears it, and a fabric reset alone keeps it. A
write to it ends OKAY and changes nothing.

``STATUS.COUNT_WRAP`` is new in release 2.1, and release 2.0 reads 0 there. It is set in the core cycle in which
``EVENT_COUNT`` wraps, that is, when the count and the words that leave in that cycle reach 2^32. A step of two words
from 2^32 - 1 to 1 or from 2^32 - 2 to 0 sets it too. At the peak rate of two words per 64-cycle cell (31.25 million
words per second at 1.0 GHz, 34.4 million at 1.1 GHz) the count wraps every 137 s at 1.0 GHz and every 124.8 s at
1.1 GHz. Software that reads ``STATUS`` before ``EVENT_COUNT`` tells a wrap from a quiet channel as long as it reads
at least once per wrap period (those figures at the peak rate, longer at lower rates), because the flag records that
the count has wrapped at least once since it was last cleared, not how many times (Gigha-PUR integration, Software).
The bit stays set until ``rst_n`` or a write to ``STATUS`` with bit 5 set, and a fabric reset alone keeps it. A write
with bit 5 clear leaves it, and a write of 1 to bit 5 changes no other bit. A read returns the bit as it stands in the
read's take cycle ``T``, by the rule for ``EVENT_COUNT`` (Counting and reading), so a wrap counted by a read of
``EVENT_COUNT`` is also seen by a later read of ``STATUS``.

Transfer timing
---------------

Each accepted transfer is held in the hclk domain and crosses to the core by a four-phase request and acknowledge
through two-flop synchronizers. The core copies the held payload in the cycle in which it takes the request, and acts
only on a request that it has first seen low. ``ahb_hreadyout`` stays low until the acknowledge returns, and read data
comes back in a held register that the acknowledge qualifies. A register access takes about 6 hclk cycles.

``ahb_hrdata`` is zero after ``hresetn`` and takes new data only at the hclk edge at which ``ahb_hreadyout`` rises for
a read that ends with OKAY. It holds its value in every other cycle, through writes and through both cycles of an
ERROR response. This includes a read that the core has already answered when the synchronized core reset ends it with
ERROR.

Counting and reading
~~~~~~~~~~~~~~~~~~~~

A word leaves in core cycle ``n`` when its ``ev_valid`` bit is high in that cycle, and the aggregator takes it at the
clk edge that ends the cycle. The core takes a transfer, read or write, in one core cycle ``T`` (Registers). A read of
``EVENT_COUNT`` returns the number of words that left in the cycles before ``T`` and after the internal core reset
ended. A word that leaves in cycle ``T`` or later is counted by the next read.

At the ports, ``T`` begins at the third rising clk edge after the hclk edge ``H`` at which the slave raises its
request. ``H`` is the first hclk edge after the address phase at which the slave has settled after ``hresetn`` and
the previous transfer's acknowledge and busy levels both read low in the hclk domain. When the edge that ends the
address phase comes at least 3 hclk edges after the edge at which ``ahb_hreadyout`` rose for the previous
transfer, ``H`` is the next hclk edge after it. A clk edge at the same instant as ``H`` is not counted. In silicon a clk edge
within the setup and hold window of the request synchronizer's first flop may count or not, so ``T`` may then come
one cycle later. In every case a read counts every word that left before the hclk edge that ends its address
phase, and none that leaves after the edge at which ``ahb_hreadyout`` rises for it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - weight commit or read while ``STATUS.SWAP_BUSY`` is high
     - waits with ``ahb_hreadyout`` low until the swap has ended, then completes on the new shadow bank. Before the
       timeline has started a swap ends in the cycle after the request, so nothing waits.
   * - weight slice 0 to 6 write during a swap
     - completes at once into the staging register
   * - ``CTRL.SWAP`` that reaches the engine while a swap is pending, before the sampling cycle
     - no effect, one swap follows
   * - ``CTRL.SWAP`` that reaches the engine while a swap is in progress, from the sampling cycle on
     - becomes pending and is sampled at the first period cycle 51 after the swap has ended
   * - template write during fits
     - the fitter's reads go first. A cell's fit reads the template store in cycles ``t0 + 332`` to ``t0 + 339``,
       and a write lands in the first later cycle without a fitter read. A fit that falls between the writes of one
       phase's four words sees some of them old and some new. Other phases are unaffected.
   * - read after the committing write of the same weight or template word
     - returns the new word, because a committing write ends OKAY only when the memory holds it
   * - history write and fitter read of one bank
     - the read goes first, and the write waits for a free cycle of its bank, which comes within 8 cycles
   * - ``CTRL.RUN`` cleared and set again
     - the picker closes and opens again as for any write of ``RUN`` (``CTRL``), counting from the write that sets it
   * - ``EVENT_COUNT`` read while words leave (release 1.3)
     - the read counts the words that left before the cycle in which the core takes it, see Counting and reading.
       Two words that leave in one cycle are both counted or both left to the next read.
   * - ``STATUS`` write with bit 5 set in the cycle in which ``EVENT_COUNT`` wraps (release 2.1)
     - the wrap wins, and ``COUNT_WRAP`` stays set. A clear that the core takes in an earlier cycle clears it, and
       the wrap sets it again.
   * - ``STATUS`` write with bit 4 set in the cycle after a gap's cycle (Sample input)
     - the gap wins, and ``SAMPLE_GAP`` stays set. A clear taken in a later cycle clears it.

Resets
------

Neither port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low (core reset alone)
     - The channel's timeline, registers, counters, staging registers and active-bank pointer return to their reset
       values. SRAM contents stay. ``ev_valid`` is low from the second cycle of the internal reset. A word due in its
       first cycle leaves, uncounted in ``EVENT_COUNT`` (release 1.3), which clears at the end of that cycle, as does
       ``STATUS.COUNT_WRAP`` (release 2.1). The slave answers every transfer with ERROR from the hclk cycle in which
       it sees the synchronized core reset until one full handshake is possible again, and a transfer waiting at that
       moment ends with ERROR. ERROR then means that the transfer may or may not have taken effect.
   * - ``hresetn`` low (fabric reset alone)
     - The channel runs on, and events keep their timing. A transfer in flight is either done whole on the core side
       or not at all. Slice staging and registers are kept, ``STATUS.COUNT_WRAP`` among them. After ``hresetn`` rises
       the slave holds ``ahb_hreadyout`` low on any transfer that crosses to the core for at least four hclk edges,
       and raises no request until then and until the synchronized acknowledge and core busy levels both read low, so
       that a late acknowledge of a transfer from before the reset is never taken as the answer to a new one.
   * - first transfer after either reset
     - accepted in the first hclk cycle after ``hresetn`` rises and answered normally after the wait above. After a
       core reset alone the slave answers ERROR until the handshake is possible again, within about 30 core cycles
       after the internal reset ends.
   * - ``rst_n`` rises
     - ``s_valid`` must stay low for 24 cycles, see Sample input. After a core reset the active bank is bank 0 and
       ``RUN`` is 0, so software swaps again if bank 1 holds its network, and sets ``RUN``.
