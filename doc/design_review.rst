Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and who had only the requirements and the plan. Each finding below came with a
failing case. The plan and this specification carry every fix. The right-hand
column names the testbench run (``+test=NAME`` of tb/are_tb.sv), model check
(formal/) or layout run that covers it. A second set of cases (S1 to S6) was
found later by reading the plan; each is handled the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 4-block batch is 8 fill beats in 8 cycles; a two-beat transmit read in
       that window needs 10 accesses in 9 cycles, and a beat is lost
     - blocker
     - fills have priority; transmit reads into a two-beat staging register in
       free cycles known from ``fill_early``; offer only a block sure to be
       staged; polling interleaved by slice
     - ``fill_burst``, ``workload``; formal/slice_pipeline.m (partial runs)
   * - R2
     - Worker A's block 0 is zero, so A's head is 2; B sends block 0; the switch
       adds A's block 2 into index 0
     - blocker
     - the expected index starts at 0 and the match rule holds in every round
     - ``sparse``; formal/round_protocol.m
   * - R3
     - receive writes win the port, so write-back runs at 2.2 cycles a block
       and transmit follows
     - major
     - a whole result is staged before the offer; grants issued ahead
     - ``workload`` (``cycles_per_block``)
   * - R4
     - index, scale and final flag are 33 bits in a 32-bit word
     - major
     - the final is a separate marker word with the all-ones index
     - ``stream_end``
   * - R5
     - a 10-block stream in batches of 4 leaves 2 credits unreturned each stream
     - major
     - every batch ends with ``tlast``, which refunds undelivered credits;
       no polling after the final block
     - ``stream_end``
   * - R6
     - the switch answers a retransmission from its shadow copy; the second
       reply takes the next round's slot
     - blocker
     - accept only a reply whose aggregator id, index and round sequence match;
       drop and count the rest on the first beat
     - ``faults``; formal/round_protocol.m
   * - R7
     - ``rst_n`` falls mid-batch; second beats arrive as first beats afterwards
     - blocker
     - the engine leaves core reset stopped with a sticky bit; ingest is
       discarded until the next start; integration notes require the DMA and
       packet builder to be drained and the job aborted on the switch
     - ``core_reset``
   * - R8
     - ``hresetn`` falls while the core samples the configuration handshake
     - major
     - the core's capture register is not cleared by ``hresetn``; the
       synchronized ``hclk`` reset stops the units and blocks captures
     - ``ahb_reset``
   * - R9
     - the aggregator base is rewritten while rounds are in flight; at N = 20 a
       batch of 8 never fits
     - major
     - configuration writes only while stopped and idle, ERROR otherwise;
       batch and watermark checked against the built depth; capability register
     - ``config``
   * - R10
     - a gated unit gets no edge during a synchronous reset; a chain from
       ``hclk`` to ``clk`` flops drops a bit
     - major
     - clock gates forced on during reset and ``test_mode``; lockup latch at each
       change of clock domain in a chain; ``shift`` times both clocks as one
     - ``latency`` (reset with gates idle); scan shift simulation and
       ``shift`` timing (first full layout pass, not run yet)
   * - R11
     - with 100 ps of skew, about 9,600 boundary bits need two hold cells each
     - major
     - 25 ps skew budget between the spine's boundary registers and the slice's
       port registers, from the same trunk tap
     - flat hold at FF and the skew script (first full layout pass, not run
       yet)
   * - R12
     - ``cells`` read as the planned size would pass a slice three times too big
     - none
     - no change: ``cells`` is a ceiling at twice each level's estimate; the
       planned sizes stand in the specification and the outline joins the limits
       at RTL freeze
     - first synthesis cell count (runs/)
   * - S1
     - a second batch requested past a stream's end has no beat and no
       ``tlast``, so its credits never return and the next stream hangs
     - blocker
     - one outstanding batch per unit, polled again only after its ``tlast``;
       every batch carries at least one block
     - ``stream_end`` (a stream of exactly one batch, then a second job)
   * - S2
     - a batch equal to the depth, or a watermark of 1, deadlocks a unit that
       needs its next index
     - major
     - ``BATCH`` at most B - 1 and ``WATERMARK`` at least 2, ERROR otherwise
     - ``config`` (both limits)
   * - S3
     - after a core reset, the rest of an old batch is filed as new data
     - blocker
     - all ingest is discarded while stopped; the host starts again only after
       the DMA has drained
     - ``core_reset``
   * - S4
     - after an ``hclk`` reset alone, units stopped mid-round are neither idle
       nor emptied
     - major
     - every stop (write of 0, core reset, AHB reset) finishes granted packets,
       empties every unit and restores credits, then reports idle
     - ``ahb_reset``
   * - S5
     - polling unit s + 8k sends 16 batches in a row to one slice
     - major
     - poll unit s * N + k, stepping s before k
     - ``fill_burst`` (request order)
   * - S6
     - at N = 20 one result slot per unit breaks the 6-cycle bound
     - major
     - a shared free list of 32 result slots, one reserved before each request
     - ``backpressure`` and ``latency``
