Gigha-PUR channel specification
===============================

Gigha-PUR is the pile-up recovery pulse processor for one channel of a 16-channel radiation-detector readout SoC.
It takes one ADC channel at 500 MSa/s, finds every pulse with a small convolutional network, fits each pulse's
amplitude against a stored template, checks the fit by its residual and sends one 64-bit event word per pulse,
exactly 352 core cycles after the first sample of the pulse's cell. The block is hardened flat in ASAP7 as
``gigha_pur`` and closed at 1.0 GHz at SS (0.63 V, 100 C), with hold met at FF. The chip carries 16 instances.

This document is the specification that the reference model (``model/``), the RTL and the testbench are written
from. The ports and registers, with what is seen at them, are in ``doc/interface.rst``.

Data flow
---------

The sample path runs west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - sample input
     - ``pur_sample_in``
     - input register, sample-slot phase, 40-bit sample count, cell index and cell phase
   * - baseline restorer
     - ``pur_baseline``
     - moving average of pulse-free samples, subtraction, gain, rounding, INT8 saturation
   * - first layer
     - ``pur_conv_front``
     - conv1 on the restored stream as samples arrive
   * - history writer
     - ``pur_history``
     - packs four baseline-subtracted samples per word into the even and odd history banks, serves fitter reads
   * - convolution engine
     - ``pur_conv_engine``
     - period sequencer, weight bank pair, 32 ``pur_mac_lane``, activation buffers, reduction, requantization
   * - peak picker
     - ``pur_peak_picker``
     - confidence threshold, same-cell separation, 45-bit stamp
   * - amplitude fitter
     - ``pur_fitter``
     - window correlation with the template at the stamp's phase after known pulses are subtracted
   * - residual validator
     - ``pur_validator``
     - rebuilds the fitted pulses and flags a residual over threshold
   * - event output
     - ``pur_event_out``
     - fixed delay to 352 cycles, two output lanes
   * - AHB-Lite slave
     - ``pur_ahb_slave``
     - hclk side: transfer decode, wait states, responses
   * - crossing bridge
     - ``pur_cdc_bridge``
     - four-phase request and acknowledge between hclk and clk with held payload
   * - registers
     - ``pur_regs``
     - control, status, thresholds, staging of weight and template words
   * - wrappers
     - ``pur_sram_64x256``, ``pur_sram_256x64``, ``pur_sram_128x64``, ``pur_clock_gate``, ``pur_sync``, ``pur_reset_sync``
     - kit macros, clock gate, two-flop synchronizer, reset synchronizer

Sample timeline
---------------

The ADC delivers one 12-bit unsigned code every second core cycle on ``s_valid`` and ``s_data``. Both are registered
in the input register every cycle. The cycle in which a sample is in the input register is its *slot*.

- The first ``s_valid`` seen after the internal core reset ends starts the timeline. It sets the slot phase (slots
  are every second cycle from then on), and its sample gets sample count 0.
- The sample count is 40 bits and counts slots. Cell ``c`` holds samples ``32c`` to ``32c+31``. The cycle in which
  sample ``32c`` is in the input register is the cell's ``t0``, so ``t0(c) = t0(0) + 64c``. The cell phase is the
  cycle number within a cell (0 at ``t0``, 0 to 63).
- A slot without ``s_valid`` repeats the previous sample's code. A ``s_valid`` in a cycle that is not a slot is
  ignored. Both set the sticky ``STATUS.SAMPLE_GAP`` bit. Either way the timeline, and so the latency, never moves.
- ``rst_n`` enters each instance through a synchronizer, and the internal reset is stretched to at least 16 cycles,
  so the internal reset of 16 channels released by one ``rst_n`` edge can end up to one cycle apart. To keep the
  stamps of all channels aligned, ``s_valid`` must stay low for at least 24 cycles after ``rst_n`` rises, and the
  readout controller then starts every channel's sample stream in the same cycle. All channels then count sample 0
  from that same cycle. A ``s_valid`` in the first 24 cycles after ``rst_n`` rises is outside this contract.

Baseline restorer
-----------------

The restorer follows the Results section of "Continuously Sampled Digital Pulse Processing for Inveon Small Animal
PET Scanner": the baseline is a moving average of the last eight samples that lay below the average plus a threshold.

For each slot with sample code ``x`` (12 bits unsigned):

- ``S`` is the sum of the last eight accepted codes (15 bits), zero at reset.
- ``d = 8x - S``, a 16-bit signed value in units of 1/8 ADC code. This is the baseline-subtracted sample that the
  history stores.
- The restored sample is ``r = sat8((d * GAIN + 64) >>> 7)``, where ``GAIN`` is the 8-bit unsigned register value
  (4 fractional bits), ``>>>`` is an arithmetic shift and ``sat8`` clamps to -128..127.
- The sample is accepted into the average if it is one of the first eight slots of the timeline (repeated codes
  count), or if ``d < 8 * BL_THRESH``. An accepted code enters the eight-entry window and the oldest accepted code
  leaves it, which updates ``S`` for the next slot. The window holds zeros after reset. ``d`` and ``r`` of a slot
  always use ``S`` from before that slot.
- ``GAIN`` and ``BL_THRESH`` are captured at the slot of each cell's first sample and hold for that cell.

Network
-------

The network is the PILONet architecture of "CNN-based arrival time determination in piled-up particle counter
signals" (section Baseline Architecture: PILONET, Table 1), with 32-sample cells and two candidates per cell
(``m = 2``). Table 1 with ``m = 2`` needs 2,144 weights, which do not fit one 64x256 bank (2,048 bytes) together
with the biases and shifts, and need more than the 64 cycles that 32 lanes have per cell. We therefore narrow conv5
from 16 to 8 filters. conv6 then reads 8 channels, and the network has 1,920 weights.

.. list-table::
   :header-rows: 1

   * - layer
     - kernel, stride
     - in, out
     - weights
     - bank words
     - lane groups G
     - cell computed in period k
   * - conv1
     - 4, 4
     - 1, 8
     - 32
     - 1 (parameter word)
     - front end
     - k+1, while it fills
   * - conv2
     - 8, 8
     - 8, 8
     - 512
     - 16
     - 4
     - k
   * - conv3
     - 3, 1
     - 8, 16
     - 384
     - 12
     - 2
     - k-1
   * - conv4
     - 3, 1
     - 16, 16
     - 768
     - 24
     - 2
     - k-2
   * - conv5
     - 1, 1
     - 16, 8
     - 128
     - 4
     - 4
     - k-2
   * - conv6
     - 3, 1
     - 8, 4
     - 96
     - 3
     - 8
     - k-3

Layer arithmetic
~~~~~~~~~~~~~~~~

Weights and activations are INT8, accumulators 32 bits (two's complement, wrapping), biases 16 bits signed and
shifts 5 bits unsigned.

- conv1 on the restored samples ``r`` of cell ``k``: ``acc[f][p] = bias1[f] + sum over t of w1[f][t] * r[4p+t]``,
  for filter ``f`` 0 to 7 and position ``p`` 0 to 7.
- conv2: ``acc[f] = bias2[f] + sum over c, p of w2[f][c][p] * y1[c][p]``.
- conv3, conv4 and conv6 have kernel 3 across cells: the output of cell ``k`` reads its input layer at cells
  ``k-1``, ``k`` and ``k+1`` (taps 0, 1 and 2). conv5 is 1x1.
- Requantization of an accumulator ``a`` with shift ``s``: ``v = (a + (s > 0 ? 2^(s-1) : 0)) >>> s``, which rounds
  half up. Outputs of conv1 to conv5 are then clamped to 0..127 (ReLU with INT8 saturation).
- conv6 gives four channels per cell: confidence 0, offset 0, confidence 1, offset 1. The confidences are clamped
  to -128..127, the offsets to 0..1023 (10 bits unsigned, in 1/32 sample from the cell's first sample).
- Activations of cells before cell 0 read as zero at every layer.

Bank word layout
~~~~~~~~~~~~~~~~

A bank word is 256 bits, byte ``b`` in bits ``8b+7`` to ``8b``. The sequencer reads word ``c`` in cycle ``c`` of
every 64-cycle period, so the word addresses follow the period schedule.

.. list-table::
   :header-rows: 1

   * - words
     - content
   * - 0 to 15
     - conv2 weights
   * - 16 to 27
     - conv3 weights
   * - 28 to 51
     - conv4 weights
   * - 52
     - conv1 weights, ``w1[f][t]`` in byte ``4f + t``
   * - 53
     - biases 0 to 15
   * - 54
     - biases 16 to 31
   * - 55 to 58
     - conv5 weights
   * - 59, 60
     - conv6 weights, words 0 and 1
   * - 61
     - biases 32 to 47
   * - 62
     - biases 48 to 59 in bits 191 to 0, shifts in bits 221 to 192, bits 255 to 222 zero
   * - 63
     - conv6 weights, word 2

Bias ``j`` lies in bits ``16(j mod 16) + 15`` to ``16(j mod 16)`` of its word. Biases 0 to 7 belong to conv1,
8 to 15 to conv2, 16 to 31 to conv3, 32 to 47 to conv4, 48 to 55 to conv5 and 56 to 59 to conv6, each in filter
order. The shift of layer ``L`` (1 to 6) lies in bits ``192 + 5(L-1) + 4`` to ``192 + 5(L-1)`` of word 62.

A MAC word feeds the 32 lanes, one byte each. For a layer with ``G`` groups of ``F = 32/G`` lanes, byte ``b`` of its
word ``i`` (counted from the layer's first word) belongs to group ``g = b / F`` and output filter ``f = b mod F``,
and multiplies input ``q = G*i + g`` of that filter. Inputs are numbered as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - input ``q``
   * - conv2
     - ``q = 8p + c``, channel ``c`` of conv1 at position ``p``
   * - conv3
     - ``q = 8t + c``, channel ``c`` of conv2 at tap ``t``
   * - conv4
     - ``q = 16t + c``, channel ``c`` of conv3 at tap ``t``
   * - conv5
     - ``q = c``, channel ``c`` of conv4
   * - conv6
     - ``q = 8t + c``, channel ``c`` of conv5 at tap ``t``; words 0, 1 and 2 are bank words 59, 60 and 63

Period schedule
~~~~~~~~~~~~~~~

Period ``k`` starts 70 cycles after ``t0(k)``: 64 cycles of cell fill and 6 for the restorer and conv1 of the last
position. In period ``k`` the engine computes the layers in this order.

.. list-table::
   :header-rows: 1

   * - cycles
     - work
   * - 0 to 15
     - conv2 of cell k
   * - 16 to 27
     - conv3 of cell k-1, reading conv2 of cell k last
   * - 28 to 51
     - conv4 of cell k-2, reading conv3 of cell k-1 last
   * - 52 to 54
     - parameter words 52, 53, 54
   * - 55 to 58
     - conv5 of cell k-2
   * - 59, 60
     - conv6 of cell k-3, taps 0 and 1 (conv5 of cells k-4 and k-3)
   * - 61, 62
     - parameter words 61, 62
   * - 63
     - conv6 of cell k-3, tap 2 (conv5 of cell k-2)

The binding turnaround is four cycles, from conv4's last weight read in cycle 51 to conv5's first in cycle 55. The
lane pipeline is one multiply stage, one accumulate stage and one reduce-and-requantize stage, with a bypass from
requantization into the broadcast registers. The 256-bit read data is registered beside the banks and once more in
the middle of the lane array.

Weight bank swap
~~~~~~~~~~~~~~~~

Two banks hold two networks. One is active, the other is the shadow that AHB-Lite loads.

- ``CTRL.SWAP`` sets a pending request. The engine samples a pending request in cycle 51 of a period, unless a swap is
  still in progress. From the first sample on, requests are sampled as in any period. The first period is period -1,
  which starts at ``t0(0) + 6``: a request that reaches the engine from ``t0(0)`` to its cycle 51, ``t0(0) + 57``,
  exclusive, gives ``n = 1``, and one from ``t0(0) + 57`` to ``t0(0) + 120`` gives ``n = 2``. If it is sampled in
  period ``s-2``, the first cell of the new network is ``n = s``: conv1 changes from cell ``n``'s first sample, conv2
  in period ``s``, conv3 in ``s+1``, conv4 and conv5 in ``s+2``, and conv6 with its requantization in ``s+3``. Every
  layer of cell ``c`` therefore uses the old network for ``c < n`` and the new one for ``c >= n``.
- Parameters follow their layer: the bias and shift that requantize a layer's result come from the same network as
  its weights.
- The swap is in progress from the sampling cycle through the last cycle of period ``s+3``, when conv6 has changed
  and every parameter word has been read from the new bank. ``STATUS.SWAP_BUSY`` is high while a request is pending
  or in progress. A request that reaches the engine from the sampling cycle on stays pending and is sampled at the
  first cycle 51 after the swap, so a second swap never overlaps the first. A request that reaches the engine while
  one is pending, before its sampling cycle, changes nothing.
- Cells ``n-3`` to ``n+2`` carry the transition flag in their event words, because their receptive field holds
  activations of both networks: cells ``n`` to ``n+2`` read older cells' activations, and cells ``n-3`` to ``n-1``
  read activations of cells from ``n`` on through the look-ahead.
- ``NEW_NET_CELL`` takes ``n`` (low 32 bits) in the cycle after the sampling cycle, ``STATUS.ACTIVE_BANK`` changes
  in the first cycle of period ``s+3``, when conv6 changes, and ``STATUS.SWAP_BUSY`` is high through the last cycle
  of period ``s+3`` and low from the next unless another request is pending. A read taken in cycle ``T`` returns
  each as it stands in ``T`` (Gigha-PUR interface, Counting and reading).
- A request that reaches the engine in cycle 51 itself is sampled one period later.
- Before the timeline has started, no layer computes. A request is then taken at once: every layer moves to the
  other bank in the cycle after the request, ``STATUS.SWAP_BUSY`` falls, no cell is flagged and ``NEW_NET_CELL``
  keeps its value (0 after reset). This lets software load and swap before the ADC starts, without waiting for a
  period. The engine then reads the conv1 parameters (words 52, 53 and 62) of the new bank, so the first ``s_valid``
  must come at least 8 cycles after such a request reaches the core. The same read follows the core reset.
- During a swap, conv1's shift for cell ``n`` lies in word 62, which the period reads only after ``t0(n)``. The
  engine therefore also reads word 62 of the new bank in cycle 54 of the sampling period, when that bank is idle.

Event gating
~~~~~~~~~~~~

The picker, the fitter and the validator capture ``RUN``'s state and their registers (``CONF_THRESH``,
``SEP_MIN``, ``FIT_SHIFT``, ``REBUILD_SHIFT``, ``RES_THRESH``) at the cell's decision cycle ``t0 + 332`` and hold
them for that cell.

The picker accepts a candidate only when it is open at the cell's decision cycle ``t0 + 332``. It opens about eight
periods after ``RUN`` is set and closes in the cycle after ``RUN`` is cleared, in the cycles given in Gigha-PUR
interface, Registers (``CTRL``). Software sets ``RUN`` after ``STATUS.ACTIVE_BANK`` shows the loaded network, so that
no event rests on a bank that was never loaded.

Peak picker
-----------

For cell ``c`` with confidences ``conf0``, ``conf1`` and offsets ``off0``, ``off1``:

- Candidate ``j`` is accepted when the picker is open and ``conf_j > CONF_THRESH`` (signed compare).
- If both are accepted and ``|off0 - off1| < SEP_MIN``, the candidate with the lower confidence is dropped, and
  candidate 1 on a tie. This is the same-cell separation rule.
- The stamp of candidate ``j`` is ``32 * (32c) + off_j`` modulo 2^45: the 40-bit sample count of the pulse's
  integer sample and a 5-bit phase (``off_j`` mod 32) in 1/32 sample.

Candidate ``j`` always leaves on event lane ``j``.

Amplitude fit
-------------

The fit follows the model-based approach of "Real Time Pulse Pile-up Recovery in a High Throughput Digital Pulse
Processor" (sections Pulse Pile-up Recovery and Validation): each pulse is fitted against a stored template after
the pulses already known are subtracted, and the rebuilt signal is compared with the samples.

The template store holds 32 phases of 16 taps ``h[phase][i]``, 16-bit signed. Word ``4*phase + k`` holds taps
``4k`` to ``4k+3``, tap ``4k+m`` in bits ``16m+15`` to ``16m``.

For candidate ``j`` of cell ``c``:

- The window starts at sample ``s0_j = 32c + (off_j >> 5)`` and holds the history samples ``x[i] = d(s0_j + i)``,
  ``i`` 0 to 15. The phase is ``off_j mod 32``.
- A known pulse ``p`` with window start ``s0_p`` and rebuilt taps ``rb_p[i]`` contributes ``rb_p[m - s0_p]`` to
  sample ``m`` when ``0 <= m - s0_p <= 15``, and nothing otherwise. ``rb_p`` is kept from ``p``'s own fit, with its
  cell's ``REBUILD_SHIFT`` and the template as it was read then.
- The fitted window is ``xf[i] = sat16(x[i] - sum of the contributions to sample s0_j + i)``. For candidate 0 the sum
  covers the accepted pulses of cell ``c-1``. For candidate 1 it also covers candidate 0 if that was accepted.
  Accepted means emitted as an event: a candidate dropped by the threshold, the separation rule or a closed picker
  is never subtracted.
- ``corr = sum over i of xf[i] * h[phase][i]``, exact.
- ``A = sat16((corr + (FIT_SHIFT > 0 ? 2^(FIT_SHIFT-1) : 0)) >>> FIT_SHIFT)``. The event's amplitude saturation bit
  is set when the clamp acted.
- The rebuilt pulse is ``rb[i] = sat16((A * h[phase][i] + (REBUILD_SHIFT > 0 ? 2^(REBUILD_SHIFT-1) : 0)) >>>
  REBUILD_SHIFT)``.
- The amplitude saturation bit reports the clamp on ``A`` alone. Clamps on the fitted window and the rebuilt pulse
  are not reported.

``sat16`` clamps to -32768..32767. Pulses of cell ``c+1`` are fitted 64 cycles later than the budget allows, so they
are left out of both the fit and the residual of cell ``c``. Their pile-up shows in the residual and raises the flag.

Residual check
--------------

For each accepted candidate ``j`` of cell ``c``, the residual is taken over its own window against every known
pulse: the accepted pulses of cell ``c-1`` and the accepted candidates of cell ``c`` itself.

- ``e[i] = x[i] - sum of the contributions of those pulses to sample s0_j + i``, exact.
- ``res = sum over i of |e[i]|``, exact.
- The residual flag is set when ``res > RES_THRESH``, compared at the full width of ``res`` (up to 22 bits).

Event word
----------

Both lanes' words leave together with their strobes in cycle ``t0 + 352`` of their cell, whatever the other cells
hold. A lane's data is zero while its strobe is low.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 44 to 0
     - stamp: sample count (bits 44 to 5) and phase (bits 4 to 0)
   * - 60 to 45
     - amplitude ``A``, signed
   * - 61
     - amplitude saturated
   * - 62
     - transition flag (cell ``n-3`` to ``n+2`` of a bank swap)
   * - 63
     - residual flag

Latency is counted in clock edges: the edge that launches the strobe high is the 352nd after the edge that captured
the cell's first sample into the input register.

Latency budget
--------------

Counted from ``t0``. Slot 1 is the later path, because its template words follow slot 0's through the one port of
the template store and it is fitted after slot 0's rebuilt pulse is subtracted.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - end
   * - cell fill, 32 samples
     - 64
     - 64
   * - restorer and conv1 of the last position
     - 6
     - 70
   * - three cells of look-ahead
     - 192
     - 262
   * - network period, last weight read at 325
     - 64
     - 326
   * - conv6 drain, reduction and requantization
     - 6
     - 332
   * - slot 0 template and history reads, window 0 aligned and the previous cell's tail subtracted
     - 5
     - 337
   * - slot 0 fit: multiply, carry-save tree, add, shift and clamp
     - 3
     - 340
   * - slot 0 rebuilt pulse aligned to slot 1's window and subtracted
     - 2
     - 342
   * - slot 1 fit, its template words read in 336 to 339
     - 3
     - 345
   * - slot 1 rebuilt pulse, residual differences of both windows
     - 2
     - 347
   * - residual sums and flags
     - 3
     - 350
   * - spare
     - 1
     - 351
   * - event words into the output registers
     - 1
     - 352

Template reads start from the network's offsets, ahead of the picker's decision, so the schedule is the same for
every cell. Each fit has its multiply, its sum tree and its shift in stages of their own at 1.0 GHz, which takes
two of the three spare cycles of the first budget, so one spare cycle is left. Any further stage in the array or
the fitter must be found inside these steps.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size
     - written by
     - read by
     - conflict rule
   * - ``u_wbank0``, ``u_wbank1``
     - ``fakeram7_64x256``
     - 64 x 256
     - AHB-Lite, shadow bank only
     - sequencer, one word a cycle
     - AHB-Lite never reaches a bank that a layer still reads. A weight commit or read during a swap waits until the
       swap has ended.
   * - ``u_hist_even``, ``u_hist_odd``
     - ``fakeram_256x64``
     - 256 x 64
     - history writer, one word per 8 cycles, alternating
     - fitter and validator
     - a write waits for a cycle with no read of its bank
   * - ``u_template``
     - ``fakeram7_128x64``
     - 128 x 64
     - AHB-Lite
     - fitter, 4 words per candidate
     - the fitter goes first, AHB-Lite takes a free cycle within 16. A fit in flight may see the old or new taps of
       the phase being written.

History sample ``m`` lies in word ``w = m >> 2`` (modulo 512) at lane ``m mod 4`` (bits ``16(m mod 4) + 15`` to
``16(m mod 4)``). Even words are in ``u_hist_even`` and odd words in ``u_hist_odd``, at address ``(w >> 1) mod 256``.
The history holds the last 2,048 samples, 64 cells, far more than the fitter's reach of two cells.

The 256-bit banks and the template store have no write mask, so ``pur_regs`` stages 32-bit slices and commits a
word on the write of its last slice (slice 7 for a weight word, slice 1 for a template word).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.000 ns
     - the whole channel and the core side of the crossing
   * - ``hclk``
     - 2.500 ns
     - AHB-Lite slave and the fabric side of the crossing, asynchronous to ``clk``

- ``hresetn`` is the hclk domain's synchronous reset, used directly, because AMBA releases it on an hclk edge and
  the first transfer after it must be seen.
- ``rst_n`` passes through ``pur_reset_sync``, which stretches the internal core reset to at least 16 cycles. Only
  a copy of each reset crosses to the other domain, through a synchronizer.
- Every register has a synchronous reset where it needs one, because no ASAP7 scan flop has an asynchronous reset.
  The crossing's held address, data and read-data registers have no reset.
- Modes are ``func`` and ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` = 1). There are 16 scan chains,
  0 to 14 on ``clk`` and 15 on ``hclk``. SRAM chip and write enables are forced off while ``scan_en`` is high.
- Clock gates sit on the activation buffers, parameter registers, fitter, validator, history writer and register
  file.

Floorplan
---------

The outline is a 2:1 rectangle at 54% utilization. The sample path runs west to east and the bus enters from the
north.

- Weight banks: ``u_wbank0`` and ``u_wbank1`` flush with the west core edge, stacked against the south and north
  edges, the south one R180 and the north one MY, so that both pin edges face east and their read windows meet at
  mid-height. The strip in front of the windows holds the read registers, the bank mux and the hold buffers of the
  macro inputs. Their pin edges carry 520 pins on 46.8 um, so their halo there is 4 um instead of 2 um.
- Sample entry: the sample bus enters at the middle of the west edge, in the 26 um channel between the banks. A soft
  placement blockage keeps the channel free of logic, so it carries the bus and the read windows' wires. The sample
  input register, the restorer, conv1 and the history word packing stand at its east mouth.
- Lane array: the 32 lanes east of the banks, with the weight word registered again in the middle of the array,
  and the group sums and requantization on its east side.
- Detection band: the picker, fitter, validator and event output at the east edge. The two history banks stand
  side by side with their pin edges facing each other across the fitter, and the template store stands on one of
  them. Its pin edge is the densest of the five (140 pins on 21.6 um), so its halo there is 4 um instead of 2 um.
- North band: the AHB-Lite slave, the crossing and the register file under the north pins. Clock, reset and scan
  pins are on the south edge, the clock at its middle. From release 1.1 on, every pin stays where release 1.0 put
  it (``constraints/gigha_pur_pins.tcl``), so that the abstract does not change between releases.

With the banks 40 um from the west edge, as first planned, the placer spread lanes into the band west of them, and
the weight word and activations crossed the banks on M6, which is the only horizontal layer above their
obstructions. Global routing then overflowed along their pin edges (``runs/congestion.rst``).

Power comes down from an M8 and M9 mesh with the block's supply pins on M9, through M7 and M5 and M6 straps to the
M1 and M2 rails, and the macro grids join the macros' M4 pins. Signal routing uses M2 to M7.

Sizing
------

The first synthesis of the full design (all units, 32 lanes, commit ``3a95857``) gave 66,740 cells and 11,642
registers, against the estimate of about 50,000 cells. The convolution engine holds about 30,000 of them (32 lanes
with 32-bit accumulators, the group sums and 16 requantization shifters) and the fitter about 25,000 (16 multipliers
of 16 by 16 bits and their pipeline). We therefore correct the planned size to about 67,000 cells. No function was
added or cut to reach either figure. The sign-off ceiling of 100,000 cells still holds with margin.

The core is derived from the synthesized cell area as follows.

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - standard cells after synthesis (LEF sizes)
     - 9,660
   * - scan flops in place of plain flops
     - 849
   * - growth for repair, clock tree and hold buffers (12%)
     - 1,261
   * - macros (two 64x256, two 256x64, one 128x64)
     - 4,878
   * - cells and macros
     - 16,648
   * - core at 54% utilization
     - 30,830

A 2:1 core of that area is 248.4 x 124.2 um (30,851 um2), rounded to rows (0.27 um) and sites (0.054 um), and the die adds a
2.16 um margin on each side, so it is 252.72 x 128.52 um. Placement repair added about 5% of cell area, and the
clock tree and hold buffers are expected to add about 7% more. The outline is frozen from the first full pass.

The lane count is the sizing parameter. The weight word is 8 bits per lane and the bank is 256 bits wide, and a
cell period of 2048 / lanes cycles is whole only at 32 lanes, so 32 is the only value in the accepted range of 24 to
48 that keeps the specified macros and a whole-cycle schedule. At 32 lanes the sample rate is
32 x 1 GHz / 64 = 500 MSa/s and the latency four cells plus 96 cycles, 352.

RTL freeze
----------

The RTL is frozen at commit ``9349551``, the RTL of every unit as first integrated, which the first full pass
took to a routed GDS and a whole sign-off run. No report, review or failing test since has asked for an RTL
change. A later change to ``rtl/`` needs such a reason, named in its commit message, and the outline of the first
full pass (die 252.72 x 128.52 um, core 248.4 x 124.2 um) holds from here on.

Power
-----

Release 1.0 drew 37.7 mW in the workload run at TT (``workload``, 31,965 core cycles). The sign-off's power figures
and its report per instance split that as follows.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - specified macro power added by the sign-off (4.0 x 2 + 1.5 x 2 + 0.8)
     - 11.8
   * - macro power from the SRAMs' Liberty views (weight banks 5.7, history banks 5.6, template store 2.8)
     - 14.2
   * - scan flops (11,657) and clock gates (35)
     - 6.35
   * - clock tree buffers
     - 3.07
   * - other logic
     - 2.34
   * - leakage, included above
     - 0.83

The SRAM views charge the clock pin on every edge, whether the chip enable is set or not. In the workload the chip
enables are set in 0.01% of cycles (weight bank 0, the shadow bank), 33% (weight bank 1), 4.4% (template store) and
5.1% (each history bank). The first 21,341 cycles of the run load the network, the templates and the thresholds
over AHB-Lite before the first sample arrives, so everything that works only on samples idles for two thirds of
the window. A free-running flop costs about 1.25 uW and a gated one about 0.1 uW, and about 4,300 flops ran free.

We recover power at the same clock, outline and function, in these steps.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - step
     - registers or macros
     - gate enable and why it is safe
     - expected saving
   * - macro clocks
     - the five SRAMs, a kit clock gate in each SRAM wrapper
     - The macro's own chip enable (``ce`` with ``scan_en`` low). An edge without the enable writes nothing, and
       the read port is only sampled in the cycle after a read, so holding the last read word instead of an
       undefined one changes nothing that is used.
     - 14.2 mW x (1 - duty), about 12.8 mW, and the five macro clock buffers
   * - lane registers
     - product and accumulator of the 32 MAC lanes, a gate in each lane
     - ``started``. Before the first sample no layer is seeded, summed or stored, and the results wait for six
       periods of warm-up, so the lanes' contents before the start are never used.
     - 2.09 mW x 0.67, about 1.4 mW. None in steady streaming.
   * - activation broadcast
     - ``act_broadcast``, ``act_source``, ``act_row``, ``act_channel``
     - ``started``, for the same reason
     - about 0.1 mW
   * - weight word
     - ``weight_near`` and ``weight_mid``
     - A bank read two cycles (one cycle for ``weight_mid``) earlier: the period's reads, the side read of a swap and
       the parameter refresh before the start. Port reads are taken from the read port directly.
     - 0.82 mW x 0.67, about 0.55 mW
   * - conv1 filters
     - ``product_q``, ``acc_q``, ``value_q`` of the eight filters
     - The enables the registers already use or whose output is only read behind one: ``r_valid``,
       ``product_valid_q`` and ``done_q``. A restored sample comes every other cycle.
     - about 0.35 mW
   * - conv1 parameters
     - ``weight_q``, ``bias_q``, ``tail_weight_q`` and their shifts
     - The existing capture at cell phase 0. Before the start the phase rests at 0, so the gate saves only while
       streaming.
     - about 0.18 mW
   * - read registers
     - history read words, template read word, baseline window
     - Their existing load enables (``read_q``, the port read return, an accepted sample)
     - about 0.35 mW

Each gate's test enable is ``scan_en``, as for the 35 gates of release 1.0, so every gate is open in scan shift and
every chain shifts on every edge. The SRAMs' chip and write enables stay held off in shift, so their contents are
kept. A gate's enable is a registered signal or a short function of registers, and is sampled by the gate's latch
while the clock is low, so it has the same setup window as a register input, measured to the gate's clock pin.

A gate in front of registers with a synchronous reset must have the reset in its enable, as ``u_conv2_gate`` has,
so registers with a reset (``sum_q`` of the baseline) and registers whose value follows another register every cycle
(``round_q`` of conv1) stay on the free clock.

In the tree, a macro's gate takes the place of the leaf buffer that release 1.0 gave each SRAM on the branch above
its nearest free-running register, and gets that buffer's drive (``ICGx8DC``), so the macro's clock arrives as
before, with the gate's delay in place of a buffer's. The paths from the read ports into ``weight_near``, the history read words and the template read word are
reported before and after (``runs/power.rst``).

Then the layout levers are each judged on a run of their own: the clock tree's buffers, the hold buffers (6,629 in
1.0, most on the SRAM inputs and on scan hops from ``QN`` to ``SI``) and the threshold voltage mix (SLVT 8.9% of a
28% cap, leakage 0.83 mW). The target is 26.0 mW or less in the same workload run with the same window, with the
11.8 mW of specified macro power still counted.

Power at the operating point
----------------------------

From release 1.2 the signed-off power figure is the workload run's streaming window: from the clock edge that
captures the first sample (edge 21,341, at 21,384.2 ns, since the bench's clock runs at 1.002 ns) to the end of the
run, 10,624 core cycles. The first 21,341 cycles only configure the block, and a chip budgets its 16 instances at the
power they draw while they stream. ``signoff/gigha_pur.toml`` sets that window, and ``signoff/windows/`` holds the
others (the pileup run's streaming window, the configuration phase and the whole run). The target is 26.0 mW or
less in the streaming window at TT, with the 11.8 mW of specified macro power counted, and no more than release
1.1's 22.3 mW over the whole run.

Release 1.1 draws 33.8 mW while streaming, 33.7 mW in the pileup run and 16.4 mW while configuring. Its report per
instance in the streaming window splits that as follows.

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - specified macro power
     - 11.80
   * - SRAM views: weight bank 1 (chip enable in 99.98% of cycles) 2.97, history banks 0.55 each (15.3%),
       template store 0.49 (12.1%), weight bank 0 0.13
     - 4.68
   * - MAC lanes: 1,024 accumulator and 480 product flops, clocked in every cycle
     - 2.56
   * - weight word: ``weight_near`` and ``weight_mid``, 512 flops, a new word in every cycle
     - 1.28
   * - other flops, of which about 700 are clocked in every cycle but load a few times a period
     - 3.55
   * - clock tree buffers (1.28 mW on the free tree, 2.24 mW below the gates) and 82 gates (0.58 mW)
     - 4.18
   * - other logic, repair and hold buffers
     - 5.73

The weight bank is read in every cycle of the period, and every word feeds all 32 lanes, so the bank, the weight word
and most lane activity are the network's own work. What is not used falls in three places:

- 42% of the lane group activations are zero: ReLU zeros of the network and the five parameter cycles of a period,
  which broadcast zero. A zero activation makes a zero product, yet the product and accumulator registers are
  clocked.
- About 700 flops with a load enable (event words, the picker's decision, the engine's results, the crossing's
  payload and read data) are clocked in every cycle.
- The fitter reads six history word pairs and eight template words for every cell, whatever the picker decides,
  and runs its window, multiplier and tree registers for 17 cycles. In the workload 104 of the 166 streaming cells
  have no accepted candidate.

We recover power in these steps, each judged on a sign-off power run of its own in the streaming window.

.. list-table::
   :header-rows: 1
   :widths: 16 24 38 22

   * - step
     - unit and registers
     - change and why it is safe
     - expected saving
   * - zero activations
     - ``pur_conv_engine``, ``pur_mac_lane``: the 32 lanes in eight groups of four, which share an activation
     - Each group gets a product gate, open when its registered activation is not zero, and an accumulator gate,
       open for a seed or when the product register holds a live product (``product_live``, one flop a group).
       A zero product would add nothing, so the accumulator holds instead. When a seed meets a zero activation the
       seed is taken alone. From each layer's first seed after the start the accumulators take the same values in
       every cycle as before, and the stale product register is never added. Before that seed they hold other
       values than release 1.1's, which the warm-up discards in both. The per-lane gates of release 1.1 go.
     - In the streaming window the product gates are open in 58% of cycles and the accumulator gates in 62.5%, so
       about 39% of the lane flops' 2.56 mW and of their subtrees, about 1.3 mW
   * - idle registers
     - ``ev_data``; the picker's decision registers; ``res_*`` and ``new_net_cell`` of the engine; the crossing's
       payload and read data; the response data of the register file
     - A gate on each group's existing load enable. ``ev_data`` is zero whenever ``ev_valid`` is low, so it is
       clocked only to take an event, to clear it and in reset.
     - about 0.5 mW
   * - cells without a candidate
     - ``pur_fitter``, ``pur_history``
     - ``fit_live`` is high in the decision cycle and afterwards while a candidate of the cell is accepted. From
       step 1 the fitter's history and template reads reach the macros only while it is high, and its window,
       multiplier, tree and amplitude registers are gated by it. A cell without an accepted candidate rebuilds zero
       pulses, so its tail is zero: ``tail_valid_q`` is cleared instead of writing zeros. The read cycles stay
       reserved, so bus accesses to the template store and history writes keep their timing, and the history and
       template read registers load only after a real read. Amplitudes and residuals of rejected candidates no
       longer change, and the event words mask them.
     - about 1 mW in the workload, less in the pileup run
   * - leaf clusters
     - clock tree
     - Larger sink clusters at the leaves (``CLOCK_CLUSTER_SIZE``, ``CLOCK_CLUSTER_DIAMETER``), so fewer leaf
       buffers switch, within the 60 ps clock slew limit at TT
     - judged on its run

Other candidates were read off the same report and not taken, with the reason in ``runs/power.rst``: gating the
weight word per lane group by the next cycle's activation (its enable would come off the requantization bypass, the
longest path into the broadcast), skipping the parameter words' re-reads (0.3 mW, and a change to how parameters
follow a swap), the hold buffers (0.3 to 0.5 mW in all) and the threshold voltage mix (leakage 0.8 mW in all).

Every new gate has ``scan_en`` as its test enable, so every chain shifts on every edge in scan shift. Registers with
a synchronous reset keep the reset in their gate's enable (``ev_data``, ``new_net_cell``). The lane gates' enables
are ``started`` and functions of one register each (the group's 7-bit activation, ``product_live``, ``acc_first``),
and the fitter's is ``res_valid`` or ``accept``, which the separation rule forms from three picker registers, so
each has the setup window of a short path from registers to the gate's enable pin. The gated registers get their own subtrees, whose hold against their sources the
tree and hold repair cover like any other. The function does not change: the locked bench, the model and the whole
sign-off pass unchanged, and every latency stays 352 cycles.

ECO 1: event counter (release 1.3)
----------------------------------

Release 2.0 folds this change into the sources (Release 2.0 below). The patches, the ECO's sign-off configuration
and the build of release 1.2 that it started from are kept in release 1.3's commit ``a761f26``, and the stages
that applied it are now the flow for later ECOs on release 2.0 (Functional ECOs below).

Release 1.3 adds ``EVENT_COUNT`` at 0xC24, the number of event words that have left on ``ev_valid[0]`` and
``ev_valid[1]`` since the core reset ended (``doc/interface.rst``, Registers). The change comes after the layout of
release 1.2 (commit ``b3b3fde``, routed DEF md5 ``a74ae560``) was frozen, so it is made as a functional ECO on that
database. The frozen RTL, scripts and cases stay as they are, and make rebuilds the frozen database from them before
it applies the ECO. The RTL, model, case generator and testbench changes are patches in ``eco/``, which make applies
to a copy of the sources in ``build/eco/src``.

RTL change
~~~~~~~~~~

- ``pur_regs`` takes ``ev_valid`` as ``event_strobe`` and holds the 32-bit ``event_count``. It adds the number of
  strobes that are high in each cycle (0, 1 or 2), wraps at 2^32 and clears while the internal core reset ``rst``
  is high. Register index 9 reads it into ``rsp_rdata`` like the other registers. A write is taken and ignored.
- ``pur_ahb_slave`` refuses register indices above 9 instead of above 8, so 0xC24 ends OKAY and the unmapped range
  becomes 0xC28 to 0xFFF.
- ``hresetn`` does not reach the counter, so a fabric reset alone keeps it.

The strobes are high in 56 of the 10,624 streaming cycles of the workload run (62 words) and in 109 of about 9,000
in the pileup run (185 words), so the counter is idle in more than 98% of cycles. It therefore sits behind a
clock gate of its own, enabled by ``rst`` or either strobe, with ``scan_en`` as its test enable, like the idle
registers of release 1.2 (Power). The enable comes from the two strobe flops and the reset register, a short path
into the gate's enable pin.

Cells and their places
~~~~~~~~~~~~~~~~~~~~~~

The patched RTL synthesises to about 66,000 cells against release 1.2's 65,871, with 32 more registers. The
ECO was estimated at about 300 cells, and came to 255, of which the patch gave 244 (``runs/eco.rst``):

.. list-table::
   :header-rows: 1

   * - part
     - estimate
     - ECO
   * - counter flops (scan flops) and their clock gate
     - 33
     - 33
   * - incrementer by 0, 1 or 2, the gate's enable, the term added to each of the 32 read data registers' inputs
       with the index 9 decode, and the slave's decode of the new upper bound
     - 110 to 180
     - 211
   * - hold and repair buffers on the new nets
     - 30 to 80
     - 11

The sign-off goal bounds the added cells at 1,400, twice an outside estimate of about 700, which also counted the
whole read data cone as copied. The patch keeps every routed register input that it changes and adds the new term to
it, so only the difference is added (Functional patch below). The logic is larger than estimated mostly because the
incrementer's synthesis is bounded at 450 ps (Clock, scan and hold below).

The counter's 32 outputs feed the read data registers ``u_regs.rsp_rdata`` at x 43 to 51 um and y 86 to 90 um, east
of the north weight bank's pin edge. Its two inputs come from the strobe flops ``u_event_out.ev_valid`` at x 232 um,
y 67 um beside the east edge, and its reset and the read decode from the register file's control at x 130 um, y 47
to 58 um. Each new cell starts at the median of the pins that it connects to, which follows the most connections,
and is legalised into free sites with every start cell locked. The new cells keep to the placer's density of 0.62
in bins of 5.4 um, so that they spread over free sites instead of filling one spot. The counter's flops and
incrementer land at x 121 to 129 um, y 62 to 66 um, beside the register file's control, and the 32 read data gates
beside the read data registers. The count runs about 80 um west to them, and the two strobes about 110 um west to
the counter. In the routed database cells take 51% of the site area around the read data registers and 64% around
the register file's control, so both have free sites.

Clock, scan and hold
~~~~~~~~~~~~~~~~~~~~

- The new gate's clock pin goes on the nearest leaf net of the free ``clk`` tree, so it adds one sink to that leaf
  and no level to the tree. It drives its 32 flops directly as an ICGx8DC, as ``u_regs.u_rsp_data_gate`` drives
  the 32 read data registers in release 1.2.
- The 32 flops join the ``clk`` chain whose link is nearest to them, ahead of the nearest start flop, in an order
  that walks from the link's first flop. That is chain 8, which grows from 770 to 802 flops. The connect stage's
  chain report gives every chain's length for the shift test. Shift at 10 ns has ample setup margin.
- Hold at the new hops: the strobe flops launch on the free tree and the counter captures behind the new gate, one
  gate delay later, across 190 um of wire. The counter launches behind the new gate into the read data registers
  behind their own gate, and into its own next state. The scan hops into and out of the counter are short wires
  between neighbours on different gated branches, which is where the first full pass needed hold buffers. Hold is
  repaired at SS and FF on these nets only.
- The strobe path runs from the east edge through the incrementer. Synthesised for the whole period, the incrementer
  was a 25-level chain and the routed path missed setup by 236 ps. The ECO's synthesis therefore reads
  ``constraints/gigha_pur_eco1_synth.sdc``, the functional SDC with these paths bounded at 450 ps, which gives a
  13-level incrementer and leaves the rest of the period to the wire. Sign-off times the ECO with the functional SDC
  alone.

Functional patch
~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives it from two netlists: the routed netlist of
release 1.2 and the patched RTL's netlist. Both are simulated on the same random values of their common leaves
(register outputs paired by instance name, with cloned registers taking their original's value, ports and macro
outputs), at several biases so that wide decodes are exercised, and every match is then proved exactly on decision
diagrams. The decode change of the slave differs in one pattern in 2^21, which random values alone miss.

- Every endpoint of the new netlist (register data and clock gate enable pins, macro inputs, output ports) whose
  function differs from the routed one is changed. These are the 32 read data registers and the slave's
  ``ahb_hresp`` and ``state[1]``.
- A changed endpoint keeps its routed input net where the new function is that net combined with a product of at
  most three other nets, and the patch adds that term, copied from the new netlist. A read data register takes
  ``D | (index 9 read & count bit)`` and the slave's two registers take ``D & (...)``. Otherwise the endpoint's
  fan-in cone is copied from the new netlist, stopping at any routed net that computes the same function.
- The new registers and clock gate have their cones copied in the same way.
- Routed gates that drive nothing afterwards are swept. With the rectified endpoints there are none.

The script checks its own result: the patched netlist is simulated again and every changed and added endpoint is
compared exactly with the new netlist. The equivalence checker and the sign-off's equivalence checks then prove the
ECO netlist against the patched RTL and its synthesised netlist.

The ECO runs as stages with a checkpoint each, in ``build/eco``:

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - 1_patch
     - ``flow/eco_patch.tcl``
     - the functional patch on release 1.2's routed database
   * - 2_place
     - ``flow/eco_place.tcl``
     - fill taken out, new cells legalised into free sites with every start cell locked
   * - 3_connect
     - ``flow/eco_connect.tcl``
     - the new clock gate on the tree, the new flops on its output and on a chain, scan enables
   * - 4_route
     - ``flow/eco_route.tcl``
     - wires of nets that lost a pin removed, incremental global route (no overflow), detailed route
   * - 5_repair
     - ``flow/eco_repair.tcl``
     - timing on extracted wires, setup and hold repair held to new cells and touched nets, incremental global and
       detailed route of what the repair changed
   * - 6_fill
     - ``flow/eco_fill.tcl``
     - fill, the final database, netlist and parasitics, then the GDS

Repair may buffer and size only new cells and nets whose pins the patch changed: every other cell and net is marked
don't-touch for the repair commands, and start cells stay locked. A touched net that only gained pins keeps its
wires and global route, and the routers go on from them. One that lost a pin is routed afresh, since a wire left at
the old pin would short the net that took it. The ECO's sign-off configuration, ``signoff/gigha_pur_eco1.toml``, has the same
limits as the frozen design, its [frozen] table keeps the start's placement, pins, pin order, outline and clock
tree, with the new flops, the new gate and the swept cells as exceptions, and its goals bound the added cells
(1,400), the setup slack (at least 20 ps, so that the change does not become the critical path against release
1.2's 27.8 ps) and the streaming power (30.40 mW, release 1.2's 30.26 mW and 0.15 mW for the counter).

Release 2.0: second revision
----------------------------

Release 2.0 is the channel laid out again from RTL for the chip's next tape-out. It drops into release 1.3's slot:
the same outline, pins and pin order, clocks, port budgets, latency, register map and function. Three things
change. The RTL carries ``EVENT_COUNT``, spare cells are designed in, and the hold buffers are cut at their
causes, with the routing margin beside the template store and the clock skew that ECO 1 added put right in the
same layout.

Fold
~~~~

ECO 1's RTL patch is folded into ``rtl/``, its case-generator patch into ``model/`` with ``tests/cases/`` written
again by the generator, and its bench patch into ``tb/``. The bench and the thirteen cases then equal those that
release 1.3's patched sources build. Beyond the fold the RTL is release 1.3's. Counter bits 8 to 31 and the wrap at
2^32, which no bench run reaches, are proved at the register block's ports (``make counter-proof``,
``doc/verification.rst``).

Hold buffers and their causes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 holds 8,524 hold buffers, 10.9% of its placed cells. Counted by the endpoint each serves
(``runs/hold.rst``), 6,038 serve scan hops, all of them hops between flops on different clock leaves, 1,886 serve
SRAM inputs (write data above all, 2 to 6 buffers a pin) and 1,237 functional paths, 384 of whose 538 flop
endpoints are launched directly from a flop on another leaf. A hop on one leaf needed none. The causes are the
clock skew between leaves, which the chains cross at every second hop because they were ordered by placement
columns before the tree existed, and the SRAMs' 50 ps hold time, which their inputs meet only with delay because the
SRAMs were clocked with the registers. A smaller hold margin is not a fix, because the sign-off needs it (release
1.1 tried it, ``runs/power.rst``, Layout levers). The fixes follow.

SRAM clock offsets
~~~~~~~~~~~~~~~~~~

Each SRAM's clock gate hangs higher in the ``clk`` tree than its neighbours' leaves, so the SRAM is clocked earlier
than the registers by a planned offset. An SRAM input needs 50 ps of hold, plus the 8 ps hold uncertainty and
the flow's 10 ps margin, against about 20 ps of clock-to-output and wire from a neighbouring flop at FF, so the
offset must be at least about 50 ps at FF. One tree level is about 60 ps at SS and 35 ps at FF. The offset costs the
SRAM inputs' setup and gives the read words as much, and both have margin: release 1.1 measured read words at about
+590 ps (template store +479 ps) and inputs at about +510 ps (template store +315 ps in release 1.0) at SS
(``make macro-paths``). The SRAM gates' enables are timed to the earlier clock too, so their setup loses the offset.

.. list-table::
   :header-rows: 1

   * - SRAM
     - gate hung
     - offset at SS / FF, tree stage of release 2.0
     - reason
   * - weight bank 0
     - three levels above the leaf
     - 97 / 56 ps
     - its write data come straight from flops beside the pin edge, and ``scan_en`` reaches its ``we_in`` in shift
       with 40 ps of hold missing at FF in release 1.3
   * - weight bank 1
     - three levels above the leaf
     - 71 / 31 ps
     - as weight bank 0
   * - template store
     - two levels above the leaf
     - 62 / 39 ps
     - its write data come through a register stage of their own, and two levels leave its inputs with few buffers
   * - history banks
     - two levels above the leaf
     - 56 / 34 ps and 54 / 32 ps
     - as the template store

The offsets follow the shape of the tree above each gate rather than the count of levels, so they differ from bank
to bank and from one layout to the next (two earlier builds of the flow gave the weight banks 82 to 123 ps at SS).
The flow enforces no window on them. Below about 35 ps at FF an SRAM's inputs take a few hold buffers again
(release 2.0: six on the template store's write data). The read words lose the offset in hold, and lose the most
at SS, because the SRAMs' typical-only views do not slow down there: an earlier build with 123 ps kept +53.9 ps of
read-word hold at SS.

A gate fed from a net above the leaves would load that net with the long wire to the SRAM and clock every register
below it later (a first try moved the register mean by 46 ps and raised the skew to 43 ps). The gate therefore
hangs from a tap buffer (BUFx12) placed beside the net's driver, whose input is the only load it adds. The hand-off
SDCs take the register mean as before, so the offsets change nothing for the chip. The offsets are measured
again on release 2.0 by ``make macro-paths`` and the tree stage's report.

- Gates closed and opening: the gate's enable is launched at the register mean and captured at the gate's early
  clock, so an opening gate has the offset less time, and the gate's own setup check at SS covers it.
- Shift to capture: in shift every SRAM's chip and write enables are held off by ``scan_en``. The ``scan_en`` path
  to ``we_in`` that the hand-off shift SDC times gains the offset in hold, so the hand-off shift SDCs meet it at
  both corners. The timing models are written from the functional SDC and carry no ``scan_en`` arc, so the
  integration notes still give the earliest change of ``scan_en`` that the SDCs assume (``doc/integration.rst``,
  Scan).

Scan order
~~~~~~~~~~

The chains are stitched after global placement as before, and stitched again in the tree stage once the leaves
exist (``flow/scan_order.tcl``). The flops of each clock are sorted by the centre of their leaf, cut into chains of
equal length (15 ``clk`` chains of 773 or 774 flops and the ``hclk`` chain of 101), and each chain takes its leaves in
turn, walking north through the leaves west of its middle and south through the others, so that both ends stay near
the scan pins on the south edge. Inside a leaf the order is a nearest-neighbour walk from where the chain enters.
A chain then crosses leaves about once per leaf, 777 hops in release 2.0 against 6,800 in release 1.3. A hop that
still misses hold at FF gets one delay cell in front of its SI pin (HB1 to HB4, the smallest whose delay at FF with
the early derate covers the miss) before hold repair, instead of a string of buffers. A second pass on the cells' own
wires, and a pass in the route stage on global routes, make a cell that falls short larger. The delay cells are
counted with the hold buffers. Hold repair still adds buffers to hops that the table's delays do not cover
(``runs/hold.rst``). The chain ends leave the south edge where a chain's last leaves lie elsewhere (in an earlier
build chain 15 ended 174 um from its pin), which costs nothing at 10 ns. A chain must still not end on a synchronizer's first stage. Shift runs at 10 ns, so the longer hops
between leaves cost nothing in setup.

Clock skew
~~~~~~~~~~

The counter's gate is now placed and built with the tree, so its flops sit under leaves of their own like every
other gated register. The skew over ``clk``'s registers must be at most 30 ps after routing, measured as ``make
targets`` and the sign-off do. With the builder's skew bound at 25 ps or more, it left whole branches of leaves 20
to 25 ps ahead of the mean and the gated branches up to 24 ps behind, and the routed skew came to 38 to 45 ps. At
a bound of 20 ps it balances them, with about 700 leaves of 17 sinks on average instead of 520. With BUFx12 alone
for the tree, that cost 0.35 mW of streaming power over a tree of the same shape with buffers sized by load, so the
tree takes BUFx4 to BUFx12 (``CLOCK_BUFFERS``). Two ways of balancing a 25 ps tree by hand, one buffer in front of
each early leaf and the late gates fed one level up, left 38 and 42 ps of skew and were dropped. The remaining
functional hold buffers serve flops on different leaves. Insertion at SS rises from 240.8 ps to about 286 ps, which
the hand-off SDCs carry.

Spare cells
~~~~~~~~~~~

Release 2.0 carries 432 spare cells, so that a later fix can be made in the metal layers alone. They stand in 36
clusters of twelve LVT cells of x1 or x2 drive, each cluster in two abutting rows with two or three TIELOx1 cells
among its cells. The place stage puts them in after global placement and before placement repair
(``flow/spares.tcl``) and fixes them, and the legalizer moves the other cells around them.

The mix follows ECO 1's added cells and the usual small fixes. The kit has no multiplexer, so an AO22x1 with a spare
inverter on its select stands in for one. The flops are SDFHx1, the flow's scan flop, so that a fix can put one on
a chain.

.. list-table::
   :header-rows: 1

   * - mix
     - clusters
     - cells
   * - register
     - 4, at the register block
     - 2 SDFHx1, ICGx1, FAx1, 2 INVx1, NAND2x1, NOR2x1, OR2x2, AO22x1, XOR2x1, OA211x2
   * - unit
     - 8, two each at the AHB-Lite slave, event output, validator and picker
     - SDFHx1, ICGx1, 2 INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, OR2x2, AO22x1, XOR2x1
   * - logic
     - 12 over the core
     - SDFHx1, 2 INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1, XOR2x1, OR2x2, OA211x2
   * - wide
     - 12 over the core
     - SDFHx1, 2 INVx1, OR2x2, OA332x1, NAND2x1, AND3x1, OR3x1, OA21x2, AO21x1, OA222x2, AND2x2

.. list-table::
   :header-rows: 1

   * - cell
     - spares
     - ECO 1 used
   * - SDFHx1
     - 40
     - 32
   * - ICGx1
     - 12
     - 1
   * - FAx1
     - 4
     - 1
   * - INVx1
     - 72
     - 47
   * - BUFx2
     - 20
     - 0
   * - NAND2x1
     - 36
     - 17
   * - NOR2x1
     - 24
     - 9
   * - AOI21x1
     - 20
     - 1
   * - OAI21x1
     - 20
     - 5
   * - AO22x1
     - 24
     - 0
   * - XOR2x1
     - 24
     - 0
   * - OR2x2
     - 36
     - 39
   * - OA211x2
     - 16
     - 15
   * - OA332x1
     - 12
     - 22
   * - AND3x1
     - 12
     - 11
   * - OR3x1
     - 12
     - 10
   * - OA21x2
     - 12
     - 6
   * - AO21x1
     - 12
     - 5
   * - OA222x2
     - 12
     - 4
   * - AND2x2
     - 12
     - 4
   * - OR4x1, OR5x1, AOI211x1, MAJx2, OA331x1, OA22x2, AO332x1, AO32x1
     - 0
     - 15
   * - total
     - 432 (and 84 tie cells)
     - 244

The 432 cells are 0.6% of the placed cells, at least the 0.5% asked for. With their tie cells they take 58.6 um2.

The 24 core clusters follow the cell density. The placed cells are cut into 24 parts of equal cell area, each cut
across the wider side of its part, and each part gets a cluster at its area-weighted centre, so dense regions get
more clusters. The register block, the AHB-Lite slave, the event output, the validator and the picker (instances
``u_regs.*``, ``u_ahb_slave.*``, ``u_event_out.*``, ``u_validator.*``, ``u_picker.*``) get clusters of their own,
placed by a few rounds of k-means on the unit's cells, because a unit's cells can lie in separate groups. The
register block has its weight staging registers beside the banks and its control in the middle of the core. Each
cluster goes to the nearest free two-row spot on the site grid. Clusters keep 5 um clear of the macro halos, where
the pin wires turn, and 10 um clear of the channel between the weight banks (at 5 um, a cluster at the channel's
mouth left one track of global routing overflow beside it). Cluster centres stay 8 um apart. The places of each
cluster are in ``views/gigha_pur_spares.txt`` and in ``runs/spares.png``.

Every input of a cluster, the flops' CLK, D, SI and SE and the clock gates' CLK, ENA and SE included, is on one of
the cluster's tie nets, at most 16 pins to a tie cell. Every output is left open. The spare flops are therefore on
no chain and on no clock net, and the tree builder does not see them. The gates, the tie cells and the tie nets are
marked don't-touch, so that repair neither buffers nor sizes them. The flops are not marked, because the tree
builder stops on a flop marked don't-touch. The tie nets are a few microns long, so they carry no antenna risk,
and the kit's LEF states no antenna rules. ``scripts/check_spares.py`` lists every spare and checks that it is
fixed, tied, unconnected at its outputs, on no chain and on no clock net (``make check-spares``, in CI on the
placed layout and in the sign-off target on the routed one).

At TT the spare cells leak about 0.5 uW in their tied state (``make spares-power``), against 774 uW for the
block, of which 645 uW is in the SRAMs.

Worked example: ECO 1 from the spares
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ECO 1 added 32 SDFHx1, one clock gate and 211 gates to the register block. Made from the spares in metal only, it
would need almost every spare flop, and the flops are spread over the whole core.

- Flops: the counter region (x 121 to 129 um, y 62 to 66 um in release 1.3) has picker1, regs3 (two flops and a
  gate), core06, events1 and slave2 within 16 to 28 um, and core14 and core10 at 32 um. These hold 8 flops within
  35 um, 12 within 50 um and 21 within 80 um. The 32 flops take 29 of the 36 clusters, up to 103 um away and 62 um
  on average.
- Clock: the gate would come from regs3 and drive 32 flops spread over about 180 by 80 um, on a net without a tree.
  The tree's skew bound could not hold there.
- Wires: each flop needs its clock, its next state and its output back to the incrementer, about 6 mm of new wire.
  The 32 count bits then run to the read data terms beside the read data registers (x 43 to 51 um), for which
  slave1, regs2, core08 and core07 hold about ten suitable gates. Most of the 32 terms would come from clusters 40
  to 100 um away, roughly 3 mm more.
- Types: the count of spare gates is enough (392 against 211), the mix is not. OR2x2 falls 3 short and OA332x1 10
  short, and the pool has none of the OR4, OR5, AOI211, MAJ, OA331, OA22, AO332 and AO32 cells that ECO 1 used 15
  times. Rebuilding these from two- and three-input gates takes roughly 60 to 80 more spares and uses up OR3x1.
- Timing: the incrementer needed its 450 ps synthesis bound and a compact placement to close, and 17 of ECO 1's
  cells were SLVT, while every spare is LVT. Built from gates tens of microns apart, it would not close at 1.0 GHz.

A change of ECO 1's size therefore still needs new cells in the base layers, as release 1.3 did. The spares serve
fixes of a few gates and one or two flops, which one or two nearby clusters cover.

Template store channel
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 overflowed global routing by 1 to 2 tracks north-west of the template store at a placement density of
0.64 and at some seeds, where the store and the even history bank leave only M6 for horizontal wires. Release 2.0
gives the wall's west face a 6 um halo on both macros (``WALL_HALO``), where the wires that cross the wall rise to M6
and the store's read words to the register block turn round its corner. The margin runs and what they leave open
are recorded in ``runs/congestion.rst``.

Functional ECOs
~~~~~~~~~~~~~~~

``make eco`` starts from release 2.0's routed database and checks that the stages rebuild its DEF unchanged (md5 in
the Makefile) before it applies the patches in ``eco/``. From release 2.1 the ECO stages are metal-only and take the
spare cells (ECO 2 below). A change of ECO 1's size still needs the stages of release 1.3's commit ``a761f26``.

Pins and outline
~~~~~~~~~~~~~~~~

The sign-off's [frozen] table keeps the pins, pin order and outline of release 1.3, read against
``signoff/release_1_3_pins.def``, an extract of release 1.3's routed DEF (md5 ``d6179b92``) with its die area,
rows, pins and SRAMs, written by ``scripts/pins_extract.py``. The sign-off reads the start of a [frozen] check as a
netlist and refuses one without a cell, so the extract keeps the five SRAMs. ``make pins-compare`` also compares
the release's abstract with the extract pin by pin.

ECO 2: count wrap flag (release 2.1)
------------------------------------

Release 2.1 adds ``STATUS.COUNT_WRAP`` at bit 5, a sticky flag that ``EVENT_COUNT`` has wrapped, so that software
that polls the count less often than every 137 s at the peak rate can tell a wrap from a quiet channel
(``doc/interface.rst``, Registers). The change comes after release 2.0's layout (commit ``0b484c6``, routed DEF md5
``f4a09762``) was frozen. It is made in the metal layers alone, from release 2.0's spare cells. Release 2.0's RTL,
scripts and cases stay as they are, and make rebuilds its database from them before the ECO. The RTL, model, case
generator and bench changes are patches in ``eco/``.

RTL change
~~~~~~~~~~

``pur_regs`` gets one register, ``count_wrap``, on the free-running ``clk``. It is set in a cycle whose event words
carry the count out of bit 31 (the carry of ``event_count + event_words``), cleared by a write to ``STATUS`` with
bit 5 set, and cleared by ``rst``. A wrap in the cycle of the clearing write wins. The read multiplexer returns it
at bit 5 of ``STATUS``. The counter itself, its clock gate and every other register are unchanged.

Logic change and spare mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/eco_patch.py`` compares release 2.0's routed netlist with the patched RTL's netlist, as for ECO 1. It finds
one new register (``count_wrap``) and one changed endpoint (``rsp_rdata[5]``'s D pin), and derives nine gates as
synthesized, on eight routed nets. ``rsp_rdata[5]`` keeps its routed input net, combined with a new term.

``scripts/eco_spares.py`` then maps those gates onto the spares. It writes them as one small block, whose inputs
are routed nets and whose outputs are the two endpoints, and has synthesis map the block onto the masters of the
spare clusters nearest the change, adding one cluster at a time until the mapped gates fit. The nearest cluster
alone (core03) is one NOR2x1 and one OR2x2 short, and core03 with core05 fits. Where the new function of a moved pin
is its old net ORed (or ANDed) with the rest, the old net stays out of the block and meets the rest in a last
two-input gate beside the pin. ``rsp_rdata[5]``'s old data net carries the register read path from
``req_valid``, the latest input of the change, and would otherwise run 60 um to core03 and back through three
gates. A first map without the join left that path at -43 ps at SS. The join is an OR2x2 of cluster slave1, 5.7 um
from the register. Each gate takes the nearest free spare of its master
to the pins it joins, and the flop the nearest spare flop to the centre of the change. Every mapped block is
compared with the patch's gates on all 2^14 input patterns before it is used.

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - role
     - connections
   * - ``spare_core03_0``
     - SDFHx1
     - ``count_wrap``
     - CLK on leaf ``clknet_leaf_49_clknet_root7098``, D from ``spare_core05_2``, QN the flag (``eco2_n1``)
   * - ``spare_core03_5``
     - NOR2x1
     - wrap
     - ``event_count[31]`` (QN) and the inverted carry into bit 31 (an OR3 of the incrementer)
   * - ``spare_core05_4``, ``spare_core05_5``
     - NAND2x1, NOR2x1
     - clear
     - the ``STATUS`` write decode (two routed nets) and ``req_wdata[5]`` (QN of the bridge's register)
   * - ``spare_core05_6``, ``spare_core05_7``, ``spare_core05_2``
     - AOI21x1, OAI21x1, INVx1
     - next state
     - hold unless cleared, set on a wrap, cleared by the core reset (a buffered copy of the reset synchronizer's
       output), inverted for the flop's QN
   * - ``spare_core03_10``, ``spare_core05_10``, ``spare_core05_11``, ``spare_core05_1``
     - OR2x2, OR2x2, OA211x2, INVx1
     - read term
     - the flag with the register read decode, as routed nets of the existing read multiplexer
   * - ``spare_slave1_9``
     - OR2x2
     - join
     - ``rsp_rdata[5]``'s old data net and the read term, to the register's D pin

The read term was rebuilt from nets of the existing multiplexer, and besides the ``STATUS`` read it repeats two terms
that the old data net already covers (``GAIN`` bit 5 and the weight read of slice 3), which does not change the
function. The equivalence checker and the sign-off's equivalence checks prove the ECO netlist against the patched
RTL and its netlist.

After the change, core03 keeps two INVx1, BUFx2, NAND2x1, AOI21x1, OAI21x1, AO22x1, XOR2x1 and OA211x2, core05 keeps
SDFHx1, BUFx2, AO22x1 and XOR2x1, and slave1 keeps all but its OR2x2. Every tie cell keeps part of its loads. The
spare list of the release (``views/gigha_pur_spares.txt``) gives the 420 left and the 12 used with their nets.

Clock and scan
~~~~~~~~~~~~~~

The flop takes the leaf of the free ``clk`` tree whose buffer is nearest to it, ``clknet_leaf_49_clknet_root7098``
(buffer at x 65.6, y 42.7 um, 10.5 um from the flop), which clocks 20 registers of the convolution front end, the
engine's bank 1 address and ``u_regs.read_slice``. The leaf's skew bound is unchanged. The tree's cells and places
stay as they are, and the sign-off's [frozen] check lists the flop as the one new sink.

The flop stays off the scan chains, with SE and SI on its cluster's tie net. Joining a chain would move one existing
SI pin and add a hop across clusters to hold at FF, for one register. Off the chains, its state is not loaded or
unloaded by scan, so single-capture patterns cannot test the flop, its next-state gates (``spare_core03_5``,
``spare_core05_2``, ``_4``, ``_5``, ``_6``, ``_7``) or the flag inputs of the read term. The rest of the read term
and the join are tested through ``rsp_rdata[5]``, which is flop 432 of chain 1. The chains keep their lengths (773 or 774
flops on ``clk``, 101 on ``hclk``) and their inversion parity.

Routing
~~~~~~~

The touched nets are the 12 new nets, 13 routed nets that gained a pin, and the 4 tie nets and ``rsp_rdata[5]``'s old
data net, which lost one. They are routed in a session of their own, read from the connect stage's DEF, in which
every other signal net holds its wires as special wires, so that the router cannot move them. Their wires are then
spliced into the DEF, and ``scripts/eco_wires.py`` compares the result with release 2.0's DEF net by net. The
change adds about 430 um of wire, 104 um of it on the read term's way to slave1, on M2 to M7 and vias V1 to V6. M1,
M8, M9 and the base layers stay as they are. A net that only gained a pin is routed on from its wires where the
router can, but the router may rip part of it up (it rerouted 59 of the 125 segments of the read decode net
``_027422_``). A tie net that loses all its loads is removed, and its tie cell's output is left open. The kit's
LEF has no antenna rules, so the new wires' antennas are not checked.

Timing
~~~~~~

The mapping does not time its gates, so the final stage reports every path through a used spare at SS and FF on the
flow's extraction. The paths of the change keep 75 ps of setup slack at SS (the flop's D pin) and 54 ps of hold slack
at FF. The read path through the join keeps 141 ps at SS, against 199 ps in release 2.0, and the counter's top bits,
whose nets gained loads, keep 140 ps. The worst slacks of the block are release 2.0's: the ECO's sign-off reads
+28.1 ps of setup at SS and +8.2 ps of hold at FF, and 29.85 mW in the streaming window. All spares are LVT, and no
path through them comes near the worst.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - patch
     - ``scripts/eco_patch.py``
     - the logic change, from the patched copy's netlist against the routed one
   * - map
     - ``scripts/eco_spares.py``
     - the change on spare masters, spares chosen, clock leaf chosen, connection patch and used-spare list written
   * - 1_connect
     - ``flow/eco_connect.tcl``
     - spare inputs cut from their ties, spares connected, the flop's clock on its leaf, wires of nets that lost a pin
       removed, no cell changed
   * - 2_route
     - ``flow/eco_route.tcl``, ``scripts/eco_wires.py``
     - the touched nets routed with every other wire held, and spliced into the DEF
   * - 3_final
     - ``flow/eco_final.tcl``, ``scripts/eco_wires.py``
     - the final database, netlist and parasitics, timing at SS and FF, and the nets and layers that differ from
       release 2.0
   * - gds
     - ``scripts/def_to_gds.py``
     - the GDS, with release 2.0's fill

The ECO's sign-off configuration, ``signoff/gigha_pur_eco2.toml``, has the same limits, release 2.0's streaming
power window and a [frozen] table from release 2.0's routed DEF that keeps the base layers, pins, pin order, outline
and clock tree, with the new flop as the one exception, and layers M8, M9 and V8. Its goals are setup slack of at
least 20 ps, streaming power of at most 29.90 mW (release 2.0's 29.84 mW and 0.06 mW for one flop on the free clock
and its wires) and cell area of at most 11,400 um2.


Speed grade 1.1 GHz (release 3.0)
---------------------------------

Release 3.0 is the channel for a faster ADC: the core clock goes to 1.1 GHz, the sample rate to 32 x 1.1 GHz / 64 =
550 MSa/s, and the latency stays 352 core cycles (320 ns). It drops into release 2.1's slot with the same outline,
pins and pin order, fabric clock, absolute port budgets, register map and function, ``COUNT_WRAP`` included, and the
same layout is signed off at 1.0 GHz too, so that one part serves both grades.

Period
~~~~~~

The 1.1 GHz grade's limit is a 909 ps period. We build and sign off at 908 ps, one picosecond inside it. The bench
sets its half period to ``round(500 * period_ns + 0.5)`` picoseconds, which rounds a whole half period up by one: it
runs 1,000 ps at 1,002 ps, and 0.908 ns or 0.909 ns at 910 ps, which is beyond the grade's limit and streams only
549.5 MSa/s. ``design_1100mhz.json`` therefore gives the bench 0.9079 ns, for which the rounding yields a 454 ps half
period, so the bench runs exactly the SDC's 908 ps and streams 550.66 MSa/s (its throughput figure, counted at the
nominal 0.9079 ns, reads 550.72). The functional SDC takes the period from ``core_period`` (908 by default, 1000 for
the 1.0 GHz sign-off), and its clock-crossing, reset and scan-port bounds of one core period follow it. The
streaming window of the 1.1 GHz sign-off starts at the bench's edge 21,341, at 19,378.1 ns.

The port budgets stay absolute. At 908 ps the sample input register keeps 528 ps of the period after the 380 ps
input budget, and the event output register keeps 408 ps before the 500 ps output budget, each less the 30 ps of
setup uncertainty.

Trial and census
~~~~~~~~~~~~~~~~

The folded RTL was synthesized and placed at 908 ps with scan, clock gates, OCV derates and uncertainty in
(``runs/speed_grade.rst``). Before any repair 16 endpoints missed at SS, worst -19.9 ps, all behind single control
registers with a large fan-out (conv1's ``product_first_q``, the lanes' ``acc_first``) or in the fitter's multiply.
After the placement stage's repair none missed: the worst slack was +27.3 ps (3.0% of the period), with 149
endpoints within 45 ps, 80 of them in the fitter's multiply, 43 in the broadcast and weight word into the lanes,
11 in the MACs and accumulators, 6 in the reduction and 5 in the validator's group sums. The SLVT share went from
9.6% to 15.0%.

No stage is added
~~~~~~~~~~~~~~~~~

The placed timing was inside 5% of the period at the first trial, so the RTL keeps every stage of release 2.1. The
latency budget (Latency budget, above) is unchanged and still sums to 352 cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
     - end
   * - cell fill, 32 samples
     - 64
     - 64
   * - restorer and conv1 of the last position
     - 6
     - 70
   * - three cells of look-ahead
     - 192
     - 262
   * - network period, last weight read at 325
     - 64
     - 326
   * - conv6 drain, reduction and requantization
     - 6
     - 332
   * - slot 0 template and history reads, window 0 aligned, the previous cell's tail subtracted
     - 5
     - 337
   * - slot 0 fit
     - 3
     - 340
   * - slot 0 rebuilt pulse aligned and subtracted
     - 2
     - 342
   * - slot 1 fit
     - 3
     - 345
   * - slot 1 rebuilt pulse, residual differences
     - 2
     - 347
   * - residual sums and flags
     - 3
     - 350
   * - spare
     - 1
     - 351
   * - event words into the output registers
     - 1
     - 352

The spare cycle stays free for a later change, but it cannot take a stage in the fitter: slot 0's residual waits on
four passes through the fitter's one multiplier in series and on its tree and amplitude stages twice, so a stage in
the multiplier would cost four cycles and one in the tree two. The fitter therefore takes no stage at either grade,
and a miss in its multiply is closed by sizing, threshold swaps or a faster multiplier in the same stage. Slot 1's fit, a bank swap at a cell boundary and a cell with both
lanes and pile-up keep release 2.1's schedule exactly, and the bench's cases, which are release 2.1's, check them.

Threshold voltages
~~~~~~~~~~~~~~~~~~

The cells are LVT, and SLVT is used only where repair swaps a cell on a failing path. The flops and clock buffers
stay LVT. The trial placed 15.0% SLVT, against a cap of 28% of cells, which ``make targets`` checks. SLVT's
leakage at TT is small beside the dynamic power (all cells' leakage was about 0.2 mW in release 2.0, the SRAMs' 0.64
mW on top), so the threshold mix costs little of the power goal.

Floorplan
~~~~~~~~~

The outline, macros, halos, pins and pin order are release 2.0's. At 908 ps the fitter's carry-save tree, 528
product bits summed in one cycle north of the template store, overflowed global routing, and conv1's products next
(``runs/congestion.rst``, Release 3.0). The cells of both cones get one empty site on each side in placement, and
the placer's target density goes from 0.62 to 0.58. The first global route is then clear at seeds 1 to 4 and at a
density of 0.64.

SRAM clock offset windows
~~~~~~~~~~~~~~~~~~~~~~~~~

An SRAM's offset is the mean ``clk`` arrival over the registers less the arrival at the SRAM's clock pin, at SS and
at FF, as ``make targets`` and the sign-off measure the mean. Release 2.0 left it to the tree's shape (52 to 107 ps
at SS, 31 to 67 ps at FF) and the template store's write data took 6 hold buffers. At 908 ps with the template store
and history banks two levels above their leaves, a first build gave them 31 to 40 ps at FF, and every write-data pin
of the three took a hold buffer (131 in all). They now hang three levels up like the weight banks
(``SRAM_CLOCK_LEVELS``), which took the template store's and even bank's to none.

Each macro has a window (``SRAM_OFFSET_WINDOWS``). The tree stage checks it on its estimate, the route stage on
its extraction, and either fails outside it. ``make targets`` checks it again at both corners on the final netlist,
and ``make targets-fails`` shows that check failing on a case with a weight bank clocked after the registers.

.. list-table::
   :header-rows: 1

   * - SRAM
     - window at SS
     - window at FF
   * - weight banks
     - 35 to 150 ps
     - 20 to 90 ps
   * - template store
     - 40 to 150 ps
     - 25 to 90 ps
   * - history banks
     - 40 to 135 ps
     - 25 to 80 ps

- Lower bound at FF: the inputs' 50 ps hold, the 8 ps hold uncertainty and the flow's 10 ps margin. At 31 ps the odd
  history bank's write data met hold with one buffer and 16.5 ps to spare, so below about 25 ps a pin needs a
  second. The weight banks' write data met hold unbuffered with 30 ps to spare at 40 ps, so their floor is 20 ps.
- Upper bound at SS: the read words' hold at SS, which loses the whole offset because the SRAMs' typical-only views do
  not slow down there. Offset plus read-word hold came to about 160 ps for the history banks and 175 ps for the
  others, so 135 and 150 ps keep about 20 ps of hold. Input setup and the gate enables' setup at 908 ps leave more
  room than that (at least +121 ps for a gate enable, +213 ps for an input).
- The other two bounds carry these to the other corner: offsets at SS run 1.6 to 2.0 times those at FF.

Gates closing and opening: a gate's enable is launched at the register mean and captured at the gate's earlier
clock, so its setup at SS loses the offset (the gates kept +121 to +487 ps in the first build) and its hold at FF
gains it. Release 2.0's offsets all lie inside these windows, the closest being the odd history bank at FF, 5.7 ps
above its floor. The tree stage's estimate read up to 11.6 ps under the routed offset on release 3.0, so the route stage's check is
the one that binds. Weight bank 0's closest input at FF is its address (``addr_in[5]``, +25.4 ps at a 36.4 ps
offset), which at the 20 ps floor would keep about 9 ps and take a hold buffer.

Power at 1.1 GHz
~~~~~~~~~~~~~~~~

Release 2.1 drew 29.85 mW in the workload's streaming window at TT, 11.8 mW of it the SRAMs' specified power. The
logic's 18.05 mW scales with the clock, and the samples come 10% faster, so the same logic at 908 ps draws about
19.9 mW and the channel about 31.7 mW, against a goal of 32.80 mW (release 2.1's energy per sample at 550 MSa/s).
Repair at the faster clock sizes some cells up and swaps more to SLVT, which the 1.1 mW of margin covers. At
1.0 GHz the same layout must stay under 30.90 mW, the same logic energy per cycle with the SRAMs at 11.8 mW.

Spare cells at 908 ps
~~~~~~~~~~~~~~~~~~~~~

The 432 spares are designed in again as in release 2.0. They are LVT cells of x1 and x2 drive, and a metal-only
change on release 3.0 is timed at 908 ps. ECO 2's paths kept +75 ps and +141 ps at 1,000 ps, and the same cells
and wires at 908 ps would leave about -17 ps and +49 ps, so the spares serve changes on paths with more than about
100 ps of slack at 1,000 ps, and a larger change needs cells in the base layers.

Event output and the fabric port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The event output registers stand beside the east pins, so the 408 ps left by the output budget carries only
clock-to-output and the output buffers, 227 ps at SS on release 3.0 (+149 ps of setup). At 908 ps the latency of 352
cycles is 319.6 ns, and at the peak of two words per cell ``EVENT_COUNT`` wraps every 124.8 s instead of 137 s (Gigha-PUR interface,
Counting and reading). ``STATUS`` and every other register read
crosses from ``clk`` to ``hclk`` through the bridge's four-phase handshake, whose two-flop synchronizers do not
depend on the ratio of the clocks (2.75 at 1.1 GHz against 400 MHz, 2.5 at 1.0 GHz). The crossing paths are bounded
to one core period, now 908 ps.

Strip derivative (release 3.1)
------------------------------

Release 3.1 lays release 3.0's RTL out a second time for a chip that stacks its 16 channels in one column along a
1,480 um ADC edge. Each channel there is a strip at most 92.5 um tall, and it runs at 1.0 GHz, since that chip's
ADCs deliver 500 MSa/s. The level is ``gigha_pur_strip`` (configuration ``signoff/gigha_pur_strip.toml``, with the
1.0 GHz limits and no 2:1 die area goal). The top module, ports, clocks, modes, port prefixes, register map,
function, bench and cases are release 3.0's. The strip is built at a 1,000 ps core clock in ``build/strip`` from
the settings in ``flow/strip.mk`` (``make PART=strip``), with the same stage scripts, and release 3.0's settings and
layout stay as they are. The data flow now runs west to east along the strip.

Outline
~~~~~~~

The die may be 92.5 um tall. With release 3.0's 2.16 um margins the core may be 88.18 um, which is 326 rows
(88.02 um), so the die is 92.34 um tall, and sixteen of them take 1,477.4 um of the 1,480 um edge. Synthesis at
1,000 ps gives 66,152 cells and 9,406 um2 of standard cells, 1.6% less than at 908 ps (9,557 um2). Release 3.0 grew
from 9,557 um2 after synthesis to 11,191 um2 in the routed layout (scan flops, repair, clock tree, hold buffers and
spares, a factor of 1.171), which puts the strip at about 11,015 um2. With the macros' 4,878 um2 and the taps,
about 15,990 um2 at the specification's 54% is a core of 29,610 um2, 336.42 um wide (6,230 sites).

.. list-table::
   :header-rows: 1

   * - item
     - strip
     - bound
   * - core
     - 336.42 x 88.02 um
     -
   * - die
     - 340.74 x 92.34 um
     - height at most 92.5 um
   * - die area
     - 31,464 um2
     - at most 33,000 um2
   * - utilization, as ``make targets`` counts it
     - about 54%
     - 52% to 56%

A cell area that lands off the estimate moves the width, once, before the outline is frozen.

Macros
~~~~~~

No weight bank pair fits as in release 3.0, because two banks of 46.8 um stacked need 93.6 um. We therefore
place the five SRAMs so that no vertical cut of the strip crosses two of them, and every cut keeps at least 37 um
of rows for the horizontal flow. The table gives the places of release 3.1, which replaced the first plan after the
trial (below, and ``runs/congestion.rst``, Strip derivative).

.. list-table::
   :header-rows: 1

   * - SRAM
     - lower left in the core
     - orientation
     - pin edge faces
   * - ``u_wbank0``
     - 120.0, 0 (south edge)
     - R180
     - east, read window at its top
   * - ``u_wbank1``
     - 183.25, 41.124 (north edge)
     - R0
     - west, read window at its bottom
   * - ``u_hist_even``
     - 233.0, 0 (south edge)
     - MY
     - east
   * - ``u_hist_odd``
     - 279.72, 0 (south edge)
     - R0
     - west
   * - ``u_template``
     - 256.36, 64.164 (2.16 um below the north edge, so that its south edge falls between two M6 straps)
     - R0
     - west

- The weight banks stand diagonally in the middle of the lane array, with a 30 um channel between their pin edges.
  Their read windows (the lowest 12.3 um of the pin edge in R0) meet across the channel at mid-height, where
  ``weight_near`` and the bank mux sit, as the two windows met across release 3.0's channel. Each bank's 520 pins
  have the whole height on their side of the channel, so no soft blockage is needed. The north bank sits one M4
  pitch below the core edge, as in release 3.0.
- The first plan put the banks at the west end. The lanes then stood east of them only, the weight word's longest
  hop was about 190 um, and the register file's staging stood 250 um from the fabric pins. Its first global route
  overflowed at every variant of the east macros that was tried (1 to 46 tracks). With the banks at x 120 and
  183 um the lanes stand on both sides, and the route is clear.
- The history banks keep release 3.0's pair on the south edge, pin edges facing each other across the fitter, whose
  gap is 30 um (26 um in release 3.0). The template store leaves its place on the even bank, where the two made a
  67.6 um wall with 18 um of rows above it. It stands on the north edge over the fitter's gap instead, facing west,
  so that the fitter is below its pin edge and the wall is gone.
- The east band of 40.0 um beyond the odd history bank holds the event output under its pins. The placer is free to
  put the AHB-Lite slave, the crossing and the register file elsewhere, and they stand beside the weight banks and
  the lane array, where the register file's loads are. Their paths to the fabric pins keep more than 1 ns of setup.
- Halos are release 3.0's: 4 um on the weight banks' and the template store's pin edges, 2 um elsewhere. Release
  3.0's wall halo has no wall to serve here.

Lane array and broadcasts
~~~~~~~~~~~~~~~~~~~~~~~~~

The 32 lanes stand on both sides of the weight banks, between the front and the detection band. The weight word
goes from the banks to ``weight_near`` in the channel, then to ``weight_mid``, whose 256 bits sit one byte beside
each lane, and the lane takes its byte in the next cycle. The longest hop from ``weight_near`` to a lane's byte is
about 100 um of wire, which takes about 60 ps at SS with buffers every 50 to 60 um, against 1,000 ps. The activation broadcast (``act_broadcast``, 7 bits for each group of
four lanes) and the select words leave the engine's sequencer once a cycle for all eight groups. Over 145 um their
trees are about 40% longer than release 3.0's, and the clone stage splits the registers with more than 64 loads
from the strip's own placed timing (``acc_first``, ``sum_four``, ``sum_layer``), as it did at 908 ps.

Pins
~~~~

Each strip's north and south edges abut its neighbours, and the abstract blocks M1 to M9 over the whole block, so
the chip cannot reach a north or south pin, nor route over the strip. The pins therefore stand on the two ends. This
departs from the specification's AHB-Lite port on the north edge. Release 1.3's frozen pins do not apply to the
strip. ``constraints/gigha_pur_strip_pins.tcl`` is written by ``scripts/strip_pins.py`` on M4, six tracks apart
(0.288 um), seven for the fabric port.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, south to north
     - span of the die edge
   * - west
     - ``s_valid``, ``s_data[0]`` to ``s_data[11]`` (13), above the south-west weight bank
     - 68.9 to 72.3 um
   * - east
     - ``ev_valid[0]``, ``ev_data[0]`` to ``[63]``, ``ev_valid[1]``, ``ev_data[64]`` to ``[127]`` (130)
     - 3.0 to 40.1 um
   * - east
     - scan pairs of chains 0 to 7, ``rst_n``, ``clk`` at mid-height, ``scan_en``, scan pairs of chains 8 to 14 (33)
     - 41.3 to 50.5 um
   * - east
     - scan pair of chain 15 (``hclk``), ``hresetn``, ``hclk``, the AHB-Lite inputs, then ``HWDATA`` and ``HRDATA``
       bit by bit (90)
     - 52.5 to 82.4 um

No signal pin stands on the north or south edge. The floorplan check must hold this for the strip (design
review, Y3). The placer does not keep the sample input register at the west pins. In the first strip layout it
stands at x 146 to 160 um on the north edge beside the restorer, so the 620 ps that the input budget leaves must
carry about 150 um of wire.

Clock tree
~~~~~~~~~~

``clk`` enters at mid-height of the east edge, about 175 um from the middle of the registers. The tree therefore has a
trunk from the pin to its root of about 170 um, three to four BUFx12 stages on M5 to M7, about 60 to 70 ps at SS.
Below the root the strip's longest branch reaches 212 um (half the length plus half the height) against release 3.0's
186 um, about 10 ps more. We expect an insertion of about 360 ps at SS (release 3.0: 286 ps). The tree stage puts
the root buffer just inside the port on the core edge nearest to it, which is the east edge here and the south edge
in release 3.0. The trunk is common to every sink, so it adds no skew, and the builder's 20 ps bound again leaves
routed skew near release 3.0's 25.5 ps, against the 30 ps bound. The port budgets count from the mean register
arrival, so the longer insertion changes no budget.

Each SRAM's clock gate hangs three levels above its neighbours' leaves, and its offset (mean register arrival less
its clock pin's arrival) depends on those levels, so release 3.0's windows hold unchanged
(``SRAM_OFFSET_WINDOWS``): weight banks 35 to 150 ps at SS and 20 to 90 ps at FF, template store 40 to 150 and 25 to
90 ps, history banks 40 to 135 and 25 to 80 ps. In the strip a tree level's delay varies more from branch to branch,
and two trial builds left every SRAM under its window (9 to 32 ps at SS), so a tap whose SRAM leads the registers by
less than 65 ps at SS or 32 ps at FF on placement estimates climbs the tree a level at a time
(``SRAM_CLOCK_OFFSET_AIM``). On release 3.1's route stage the tree's insertion is 346.3 ps at SS and 211.6 ps at FF,
the odd history bank's tap climbed one level, and the offsets are 56.4 to 86.4 ps at SS and 39.0 to 55.2 ps at FF.

``scan_en`` also enters on the east edge, 188 um from the root of its balanced tree. The tree stage builds a trunk of
three buffers between the port's buffer and the root (``SCAN_ENABLE_TRUNK_STEP``, 60 um), so that repair finds no
slew to mend above the tree, and it takes placement's inverters off ``scan_en`` as well as its buffers
(``SCAN_ENABLE_INVERTERS``), with the six loads that take ``scan_en`` inverted on one inverter from the port. Every SE
pin is then 8 cells from the port, and the port reaches them in 303 to 476 ps at SS.

Power grid
~~~~~~~~~~

The grid is release 3.0's, with every other M6 strap: rails on M1 and M2, M5 straps at 4.32 um, M6 straps at 8.64 um
(``PDN_M6_PITCH``), M7 at 10.8 um and the M8 and M9 mesh at 21.6 um, with the supply pins on the M9 straps. The strip's
horizontal layers carry 35% more wire than release 3.0's (Routing margin), and the M6 straps took about 13% of M6's
tracks. The chip drops supply onto every M9 strap from above, so no point of a rail is more than 2.16 um from an M5
strap nor 10.8 um from an M9 pin, wherever it lies along the strip. The power density is release 3.0's within 5%
(about 30 mW on 29,610 um2 of core against 30,851 um2), and the M6 straps carry current only between M5 and M7 straps
4.32 and 10.8 um apart, so static IR drop stays near release 3.0's 0.63% at 1.0 GHz, against the 2% limit. The grid
stays inside the core, 2.16 um from each edge, so abutting strips' straps keep 4.32 um apart.

The M8 straps keep release 3.0's offset of 5.4 um, so in 88.02 um of core the last pair ends 14.4 um (VDD) and 17.0 um
(VSS) below the north core edge, against 7.4 and 10.0 um in release 3.0. The upper part of the north weight bank is
fed through M7 alone there. The strip's sign-off IR drop run decides whether the density argument holds (design
review, Y9).

Routing margin
~~~~~~~~~~~~~~

The strip's horizontal tracks across its 88.02 um are 2,282 on M2 (seven a row, one of them under the rail), 1,834
on M4 and 1,375 on M6. Less the rails, the M6 straps and the capacity held back by ``ROUTING_ADJUSTMENT``, about
1,270, 1,375 and 1,010 remain, 3,655 in all. Over a macro only M6 crosses. The busiest cuts are those through a
macro. The last column counts the nets whose pins lie on both sides of the cut on the first strip layout's tree
stage DEF, which is the least number of tracks that they take.

.. list-table::
   :header-rows: 1

   * - cut
     - rows free
     - horizontal tracks
     - buses across it
     - nets across it, first layout
   * - through a weight bank
     - 39 um
     - about 2,190
     - weight word (256), the banks' write data from the register file (256), activations from conv1 (56), the
       history word (64 and its address), control
     - up to 1,284 (north bank)
   * - through a history bank
     - 44 um
     - about 2,330
     - events (130), register file to the engine and fitter (about 300), weight and template write data
     - up to 1,651 (even bank)
   * - through the template store
     - 62 um
     - about 2,880
     - as above, and the fitter's operands (512) between its multiply west of the store and its operand registers
     - up to 1,637

The buses alone take about a third of each cut, but on the first plan the fitter's own wiring crossed the east
macros too, because its multiply stood west of the even history bank and about half of its operand registers and
the validator east of it. The cut through the even history bank was therefore at least 70% full, against about 45%
for release 3.0's busiest cut by the same count, and the first global route overflowed (design review, Y1). Across
the strip the horizontal layers carried 35% more demand than in release 3.0 while the vertical layers carried the
same. Release 3.1's places (Macros) move the weight banks into the middle of the lane array, which shortens the
weight word, the register file's staging and the lanes' wiring, take every other M6 strap, and let routability-driven
placement count the capacity that the router holds back (``PLACE_ROUTING_ADJUSTMENT``). The first global route is
then clear at seeds 1 to 4 and at a placement density of 0.64, and the route after repair at the flow's seed, 2
(``runs/congestion.rst``, Strip derivative).

Trial and sign-off
~~~~~~~~~~~~~~~~~~

The trial synthesizes and places at 1,000 ps with scan flops, clock gates, OCV and uncertainty in, and ``make
census`` counts the misses by unit and path class. Every fix stays in the layout, since the sign-off compares the
netlist with release 3.0's RTL. The strip then takes release 3.0's flow: 432 spares, cloning from its own placed
timing, 16 chains ordered by clock leaf, its own balanced ``scan_en`` tree, and shift hold timed again in the route
stage on that stage's extraction. Its goals are release 3.0's at 1.0 GHz: setup slack of at least +20 ps, power of at
most 30.90 mW in the workload's streaming window at TT, cell area of at most 11,650 um2, with the die at most 92.5 um
tall and 33,000 um2.
