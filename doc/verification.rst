Verification
============

The engine is checked at its top level by one self-checking testbench,
tb/are_tb.sv, written from doc/interface.rst and doc/specification.rst. The
reference model, model/are_model.py, plays every worker's rounds against one
aggregator and gives the expected requests and write-back results. Its
generator, model/gen_cases.py, writes the case files in tests/cases/, and the
testbench reads them. Block data come from a 32-bit hash that both sides
compute, so the case files stay small.

The testbench models the DMA engine (batches as requested, zero blocks
included), the switch (one aggregator per unit, the other workers from the
case, replies after a set latency, with loss, duplication and delay), the
``mac_tx`` and write-back sinks with backpressure, and an AHB-Lite master. It
checks every request against the protocol, every write-back result against the
model, in each unit's order, every register read and response, and the done
bits at the end of each job.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (``+test=``)
     - what it covers
   * - ``workload``
     - all 96 units dense, 64 blocks each, replies after about 100 cycles;
       prints ``FIGURE cycles_per_block`` and gives the activity for power
   * - ``sparse``
     - sparse streams, a unit whose first blocks are zero on some workers,
       all-zero units, ``DROPPED`` for disabled units, and 4,200 one-beat
       replies for a disabled unit back to back, so that ``DROPPED`` carries
       past 4,095
   * - ``stream_end``
     - four jobs on the same units, lengths that are not a multiple of the
       batch, a stream of exactly one batch, an all-zero final block
   * - ``faults``
     - lost, duplicated, late and stray replies, retry exhaustion,
       ``RETRY_TIMEOUT`` of 0
   * - ``core_reset``
     - ``rst_n`` alone mid-batch and mid-reply, ports closed during the reset,
       the rest of a cut batch discarded, an AHB access in the first cycle
       after, reads of ``STATUS``, ``DROPPED`` and ``DONE`` during a core
       reset, and 15 transfers that wait for the core (``STATUS`` and
       ``DROPPED`` reads, ``CONTROL`` writes) cut by a core reset 0 to 4
       ``hclk`` cycles after their address phase, each with a ``STATUS`` read
       pipelined behind it (also with seed 2, which moves the resets within
       the cycle)
   * - ``ahb_reset``
     - ``hresetn`` alone mid-traffic and in the start handshake, reset values,
       counters kept, an access in the first ``hclk`` cycle after, and an
       address phase driven while ``hresetn`` rises, so that the first edge
       with ``hresetn`` high takes it
   * - ``config``
     - writes while running, both limits of ``BATCH`` and ``WATERMARK``,
       read-only and unmapped addresses, ``CAPABILITY``, reads pipelined
       behind a write of the same register, behind ERROR responses and behind
       transfers that wait for the core, and the deepest refill setting with
       rounds slower than a refill
   * - ``backpressure``
     - long stalls of ``writeback`` and ``mac_tx``, every result slot of a
       slice in use (also with seed 3)
   * - ``fill_burst``
     - fill bursts checked block by block, the polling order s * N + k, index
       rings that wrap with eight or more blocks held
   * - ``latency``
     - one unit alone: a reply's first beat on ``mac_rx`` to the unit's next
       request on ``mac_tx`` within 15 cycles; core resets with the clock gates
       idle; both resets in ``test_mode``; replies aimed at the retry timer
       (below)

All twelve runs take 9.3 s one after another in the simulator, built as
sign-off builds the bench but without coverage (120,037 cycles, on the files as
they are here), against about 6.5 s before the cases added for coverage.
Sign-off allows at most twelve runs in a design's bench, so new cases join the
run whose subject they share.

``+test=retransmit_cancel`` runs only the aimed replies of ``latency``, on the
same case file. It is meant for work on the retransmission rule and is not in
the sign-off list.

Replies at the retry timer
--------------------------

The retransmission rule of the specification ("Round protocol" and
"Coordination unit") has three outcomes when a reply meets its unit's retry
timer: the reply is matched first and no copy is made, the copy is read into
the transmit staging register first and leaves after the reply, or the timer
runs out first and the match cancels the copy before it is read. The
``latency`` run sets ``RETRY_TIMEOUT`` to 64 and sends the first reply of each
round 64 cycles plus an offset after the request left ``mac_tx``. The offset
steps by 7 through -14 to +10 from round to round, over one unit alone (units
37 and 95 in turn) and then 24 units, three a slice.

A reply is matched 5 cycles after ``mac_rx`` (4 cycles to the slice's input
register and the compare cycle), and the request left the slice 4 cycles
before ``mac_tx``, so at an offset of -9 the match meets the time-out. The run
checks that:

- no copy leaves for a round whose reply came at -10 or earlier;
- a copy that leaves after its reply repeats the round's header and carries
  the block of its own round, not the next block that the freed slot may hold;
- with one unit alone such a copy reaches ``mac_tx`` at most 13 cycles after
  the reply. A unit is not chosen in its compare cycle, so a copy read before
  the match was offered at least two cycles before the next request, which
  leaves within the 15-cycle bound;
- the answers to copies are dropped and counted in ``DROPPED``, the copies in
  ``RETRANSMITS``, and the requests and write-back results equal the model's;
- each outcome occurs at least once.

.. list-table:: Outcomes in run ``+test=latency`` on the files as they are here
   :header-rows: 1

   * - reply offset
     - rounds
     - copy before the reply
     - copy after the reply
     - cancelled
   * - -13 to -9
     - 18
     - 0
     - 0
     - (matched first)
   * - -8
     - 6
     - 0
     - 4
     - (boundary)
   * - -7 to +4
     - 78
     - 0
     - 76
     - 2
   * - +5 to +29
     - 186
     - 164
     - 22
     - 0

Offsets above +10 come from the 24-unit part, where replies queue on
``mac_rx``. The cancelled copies come from there too, because another unit's
offer can hold a due copy back until its reply is matched. With one unit alone
no copy was cancelled, because a due copy was read as soon as the timer ran
out. The
same run on the RTL of commit 77a89de, before a unit was held back in its
compare cycle, passed with the same table: no aimed round put a pick into a
compare cycle.

Coverage
--------

Sign-off's coverage check runs every bench run together and needs 90% of the
RTL's lines and branches. The slice is measured at ``dut.g_slice[0].u_slice``
in the top's bench, with the runs listed in designs/are_slice.json.

.. list-table:: Coverage (``signoff run --only coverage``)
   :header-rows: 1

   * - level
     - runs
     - lines before
     - branches before
     - lines now
     - branches now
   * - ``chambeshi_are``
     - 12
     - 98.87% (1,052 of 1,064)
     - 97.24% (388 of 399)
     - 100% (1,064 of 1,064)
     - 99.75% (398 of 399)
   * - ``are_slice``
     - 3, now 4
     - 98.35% (418 of 425)
     - 98.22% (166 of 169)
     - 100% (425 of 425)
     - 100% (169 of 169)

"Before" is the RTL and testbench of commit 77a89de. "Now" is the files as
they are here, with ``faults`` added to the slice's runs for its retry
exhaustion. There are no exclusions.

One branch stays unreached: the AHB slave's wait in its request state for the
acknowledge of an earlier request (rtl/are_ahb_slave.sv, the implicit else of
``handshake_free`` in ``REQUEST``). Only a request that a core reset cut can
leave an acknowledge outstanding, and during the reset the core returns it at
once. At the specified clock ratio it is back before a pipelined read behind
the cut transfer reaches the request state, in all 15 cut transfers of each
``core_reset`` run. It is not excluded, because it is not proved unreachable.

Mutants
-------

Sign-off's mutant check runs in CI. In its last run on the files as they are
here, all 30 mutants over all modules and all 20 in control logic were caught,
and 17 more were set aside by rule (idle RAM pins, unused reads, word order or
scan mode) and redrawn.

The run before it, on the same RTL with the testbench before the change below,
left one survivor in rtl/are_unit.sv: bit
1 of a unit's count of index reads in flight (``inflight``) held at 0, in unit
1 of slice 7. It shows only when a unit that holds one index entry receives a
final batch of two blocks. Three index words (two blocks and the marker) then
wait at once, and with the count wrong a fourth read is issued into the three
entries, so the marker is lost. The ``config`` run now repeats its deepest job
(batch 9, watermark 10, 20 blocks) with replies after 150 to 200 cycles, so
that a unit still holds its last block when its final batch arrives. The
mutant fails that run, and so did the same fault put by hand into five other
units of the job in turn (units 84, 90, 95, 3 and 53).

Known gaps
----------

- The rate goal is missed by 0.002 cycles a block; see README.
- Credit and watermark checks are one-sided, because the testbench sees a freed
  block later than the engine does.
- The latency bound is checked only with one unit running.
- The two same-cycle collisions of the interface table (a ``STATUS`` W1C write
  meeting a new core reset, a counter read meeting an increment) are not
  tested.
- No aimed reply put a unit's pick into its compare cycle, so the rule that a
  unit is not chosen there is checked only by the absence of late copies.
- ``test_mode`` is checked only for the two resets with the engine idle;
  a job does not run in it, because the clock gates are then forced open.
- Gate-level simulation and the four-state simulation after reset have not
  been run yet.
