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
       all-zero units, ``DROPPED`` for disabled units
   * - ``stream_end``
     - four jobs on the same units, lengths that are not a multiple of the
       batch, a stream of exactly one batch, an all-zero final block
   * - ``faults``
     - lost, duplicated, late and stray replies, retry exhaustion,
       ``RETRY_TIMEOUT`` of 0
   * - ``core_reset``
     - ``rst_n`` alone mid-batch and mid-reply, ports closed during the reset,
       the rest of a cut batch discarded, an AHB access in the first cycle after
       (also with seed 2)
   * - ``ahb_reset``
     - ``hresetn`` alone mid-traffic and in the start handshake, reset values,
       counters kept, an access in the first ``hclk`` cycle after
   * - ``config``
     - writes while running, both limits of ``BATCH`` and ``WATERMARK``,
       read-only and unmapped addresses, ``CAPABILITY``
   * - ``backpressure``
     - long stalls of ``writeback`` and ``mac_tx``, every result slot of a
       slice in use (also with seed 3)
   * - ``fill_burst``
     - fill bursts checked block by block, the polling order s * N + k, index
       rings that wrap with eight or more blocks held
   * - ``latency``
     - one unit alone: a reply's first beat on ``mac_rx`` to the unit's next
       request on ``mac_tx`` within 15 cycles; core resets with the clock gates
       idle

All twelve runs take about 6.5 s together in the simulator.

Mutants
-------

Sign-off's mutant check runs in CI. In its last run on the RTL of commit
1047bf6, 29 of the 30 mutants over all modules and all 20 in control logic
were caught. The one survivor, in rtl/are_unit.sv, keeps a unit's ``active``
flag set after its final reply. It changes nothing at the ports: every reader
of ``active`` also needs ``pending`` or ``sent``, which only a pick of the unit
can set, and the slice picks only a unit that is ready to send, which a
finished unit never is. A proof of the unit against its mutant, under the
assumption that a unit is picked only when ready, found the outputs equal; that
proof is not part of the repository. The survivor before it, an index FIFO
address bit stuck at 0, is now caught by the ``fill_burst`` run.

Known gaps
----------

- The rate goal is missed by 0.002 cycles a block; see README.
- Credit and watermark checks are one-sided, because the testbench sees a freed
  block later than the engine does.
- The latency bound is checked only with one unit running.
- The two same-cycle collisions of the interface table (a ``STATUS`` W1C write
  meeting a new core reset, a counter read meeting an increment) are not
  tested.
- Coverage, gate-level simulation and the four-state simulation after reset
  have not been run yet.
