Bench checks seen to fail
=========================

Each check below was run on RTL that lacks the behaviour it checks, and on
the RTL it was written for. The runs are the testbench's own (the
simulator at two threads, from the repository root), outside sign-off.

Retry timer, refill spacing and the held read word
--------------------------------------------------

On the RTL of commit 9cd5c3c, before the retry timer waited for the copies
inside the engine, ``faults`` fails at the first stall (``unit 35 sent round
000000 again 1 cycles after its last copy left mac_tx``, then ``ERROR``
reads 0x00000008 and the job does not finish). On the same RTL, before the
poll spaced a slice's batches, the spacing check fails in 14 runs
(``fill_burst``: ``batch request for unit 61 taken 1 cycles after one for
unit 60 of the same slice``), and ``read_reset`` fails 23 of its 48 reads
with 0.

Rate runs and the priming
-------------------------

The rate runs fail on an idle ``mac_tx`` cycle in their window (the stall
aside). The RTL of commit 195b3fd starts transmission with the first block;
that of commit 0f0197d waits until the units are primed. The bench is that
of commit 6ebc038 in both columns.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 195b3fd
     - RTL of 0f0197d
   * - ``workload_refill``
     - 2.0000
     - 2.0000
   * - ``workload_refill +reply_latency=110``
     - 2.0008, fails (8 idle cycles)
     - 2.0000
   * - ``workload_refill +reply_latency=124 +dma_delay=0``
     - 2.0001, fails
     - 2.0000
   * - ``workload_refill +reply_latency=127 +dma_delay=5``
     - 2.0001, fails
     - 2.0000
   * - ``workload_spread``
     - 2.0033, fails
     - 2.0000
   * - ``workload_refill +stall``
     - 64 idle cycles, the stall alone
     - 64 idle cycles, the stall alone

A copy of the bench with the reply latency swept showed the old RTL's rate
to depend on the latency by chance: 2.0000 at 60, 120, 126 and 128 cycles,
misses at 90, 110, 124, 125 and 127, and 2.0014 at 129. A probe of the held
blocks every 50 cycles read, on the old RTL at 129 cycles, 284 blocks held
among the 96 units through the window, 56 batches queued in the DMA model
and about 20 units holding one block or none; on the new RTL at 128 cycles,
376 blocks, 15 to 45 batches and at most 5 such units. The first beat on
``mac_tx`` of ``workload_refill`` leaves 17 cycles after the start on the
old RTL and 774 on the new.

Unanswered round for every slice
--------------------------------

The unanswered round of the ``retry_stall`` case (in ``faults`` and
``retry_stall``) is timed for unit 35 and for local unit 7 of every slice.
With the copy count of unit 55 alone stuck at counting up (a copy of
rtl/are_unit.sv that forces ``launched & ~departed`` high in that instance
only), both runs fail::

    unit 55 sent round 000002 again 8 cycles after its last copy left mac_tx, RETRY_TIMEOUT is 100, so copies piled up inside the engine
    unit 55: copies of an unanswered round 8 to 414 cycles apart on mac_tx, RETRY_TIMEOUT + 14 is 114

and on the RTL as written every unanswered round's copies are exactly 114
cycles apart.
