Verification
============

The top-level testbench ``tb/gigha_pur_tb.sv`` drives the block's ports only. Each run reads its stimulus and the
expected event words from ``tests/cases/NAME/``, which ``model/gen_cases.py`` writes from the reference model. The
bench checks every event word and the edge that launches its strobe on both lanes, that a lane's data is zero while
its strobe is low, every AHB-Lite response and read value, and the protocol of the two-cycle ERROR response. It
prints the latency of every event word and, in the workload run, the throughput.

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
     - reset values, wrong sizes, unaligned and unmapped addresses, slice staging
   * - ``core_reset``
     - ``rst_n`` in mid-traffic and mid-transfer, samples restarted 24 cycles after ``rst_n`` rises, a network with
       a conv1 shift of 12 in bank 0
   * - ``fabric_reset``
     - ``hresetn`` while a weight commit waits for a swap, a register read in the first cycle after it
   * - ``gaps``
     - missing and off-phase sample valids, the sticky gap bit
   * - ``extremes``
     - saturation of the restorer, amplitude, confidences and offsets
   * - ``early_swap``
     - load and swap before any sample, a second request one period after a swap
   * - ``short_reset``
     - a one-cycle ``rst_n`` pulse during a weight commit
   * - ``run_after_swap``
     - ``RUN`` set right after a swap under traffic

Mutants
-------

The sign-off's mutant draw catches 28 of 30 mutants over all modules and 18 of 20 in control logic (commit
``3a95857``). The survivors, and why no bench run catches them:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason it survives
   * - ``u_sample_in.count_q[16]`` stuck at 0
     - the bit first changes after 65,536 samples, and the longest run has about 20,000
   * - ``c1_valid`` inverted in a conv1 row write enable of the engine
     - ``pur_conv_front`` holds ``c1_data`` and ``c1_position`` between its pulses, so the mutant rewrites a row
       with the same data, and conv2 reads a row at least 15 cycles after it is written
   * - ``load_taps`` stuck at 1 for ``u_fitter.operand_round_q``
     - the extra loads happen only in fitter steps whose operands are not used, even with the shifts rewritten
       while samples run
   * - ``!core_reset`` stuck at 1 in the load of ``ahb_hrdata``
     - the extra load happens only on a transfer that ends with ERROR, where AHB-Lite leaves HRDATA undefined, and
       the next OKAY read reloads it before the master samples it

The first of these is a weakness of the short runs. The other three were argued equivalent at the ports by reading
the RTL, not proved.
