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
       ``RETRY_TIMEOUT`` of 0, then stalls of ``mac_tx`` while a unit's
       request waits inside the engine (below)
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
       (below); empty requests of a unit alone while fills for its slice
       arrive (below)

All twelve runs take 10.4 s one after another in sign-off's bench check
(127,090 cycles, on the files as they are here, ``signoff run --only bench``),
against 10.6 s and 124,632 cycles before the second aimed 24-unit job was
added to ``latency``, and 9.3 s and 120,037 cycles before the empty requests
were. Sign-off allows at
most twelve runs in a design's bench, so new cases join the run whose subject
they share. The slice's own list (designs/are_slice.json) takes six of them:
``workload``, ``faults``, ``core_reset`` with seed 2, ``backpressure`` with
seed 3, ``fill_burst`` and ``latency``, 5.7 s together.

Shared output port, latency and rate
------------------------------------

The slice's one output port, its one transmit offer at a time, the rules
T1, T2, W1 and W2, the stop that withdraws no offer, the early marks of every
ingest beat and the latencies counted from capture to capture
(doc/specification.rst, "Output ports and arbitration" and "Latency
budgets") need the monitors and runs below. The runs table above describes
the bench before the revision. ``latency`` now expects 14 cycles at the
ports for slices 0 and 1 and 13 for slices 2 to 7.

The monitors stand in tb/are_tb_ports.sv, in a monitored bench (top
``are_tb_monitored``, ``make monitored``, part of ``make test``) that runs
outside sign-off. Sign-off's mutant check
builds every bench on the flattened RTL, where the slices' ports and the
top's stream selects keep no name, so the monitored bench cannot be one of
its benches.

.. list-table:: Monitors, in every run of the monitored bench
   :header-rows: 1

   * - monitor
     - checks
   * - output port, at every slice
     - at most one beat a cycle on ``out_*``; ``tx_select[s]`` and
       ``wb_select[s]`` of the top agree with ``out_valid`` and
       ``out_writeback`` of slice s in every cycle; each grant's beats come
       two and three cycles after it
   * - latency, at every slice port
     - 4 cycles from ``r0`` to the input register of slices 0 and 1, 3 for
       slices 2 to 7; 6 cycles from the input register capturing a reply's
       header to the top's first register capturing the next request's first
       beat, whenever that request was granted at the earliest edge; 4 cycles
       from there to the MAC taking the beat

.. list-table:: Runs
   :header-rows: 1

   * - run (``+test=``)
     - what it covers
   * - ``latency``
     - as above, with the bound at the ports now 14 cycles for slices 0 and 1
       and 13 for slices 2 to 7
   * - ``shared_port``
     - the arbitration cases of the merge plan's review table: a transmit
       offer on its wire when write-back decides (A4), a lone transmitting
       slice whose write-back offer reaches its 32-cycle age (B1, T2), a
       transmit backlog with write-back granted beside two-beat grants (B2,
       W2), and grants that T1 and W1 must hold apart
   * - ``stop_with_offers``
     - a stop while slices hold a transmit offer and a write-back offer and
       granted packets and room are out: every offered packet leaves whole,
       no grant finds its request gone, all room comes back and the engine
       reports idle
   * - ``fill_burst``
     - as before, with early marks of dropped blocks, which have no beat
       behind them
   * - ``sparse``
     - as before, with each reply for a disabled unit counted once in
       ``DROPPED``, now by its slice
   * - ``workload``, ``workload_spread``, ``workload_stall``,
       ``workload_refill``
     - the rate runs of the specification ("Sustained rate"): replies after
       exactly 128 cycles, spread over 1 to 128, 128 with a 64-cycle stall
       of ``mac_tx_tready``, and 128 with 120-block streams and ingest busy
       in every cycle; each prints the figure to four decimals over whole
       packets and fails on an idle ``mac_tx`` cycle in its window (the
       stall aside), and the monitored bench also prints the lost grant
       slots by cause and fails on a slot of no listed cause

Sign-off's list holds twelve runs, its limit, so ``shared_port``,
``stop_with_offers``, ``workload_spread`` and ``workload_stall`` run only in
the testbench's own runs and the monitored bench.

``shared_port`` and ``stop_with_offers`` fail at cycle 41 without the
port monitor, by design, since only the monitor judges them. The rate
runs' figures are in the README, with the run that made them.

The slice pipeline model (formal/README.rst) checks the same port rules
against one slice cycle by cycle. It holds one staged transmit offer, the
port as a selection of the transmit and write-back launch registers, and
the top's two arbiters with one pending offer a slice, and ``cfg_run`` may
fall between any two edges. Each property below has a mutant that removes
the rule behind it.

.. list-table:: Model checks of the shared port (formal/run_models.sh, run on the files of this commit)
   :header-rows: 1

   * - property
     - runs that check it
     - mutant, caught
   * - no two beats meet on a slice's port
     - ``pipeline_receive``, ``pipeline_port``
     - ``pipeline_no_t1``, ``pipeline_no_w1``
   * - the top's stream selects agree with the port
     - all five pipeline runs
     - (the two above)
   * - the slice's selects never pick both launch registers
     - all five pipeline runs
     - ``pipeline_select_at_capture``
   * - one transmit offer at a time, and no row lands in a launch register
       while its stream has a beat on the port
     - ``pipeline_transmit``, ``pipeline_port``, ``pipeline_receive``
     - ``pipeline_two_offers``, ``pipeline_offer_at_grant``,
       ``pipeline_result_read_at_grant``
   * - every granted packet sent after a stop
     - ``pipeline_stop``, ``pipeline_port``
     - ``pipeline_withdraw_at_stop``, ``pipeline_top_clears_at_stop``
   * - write-back waits no longer than its age
     - ``pipeline_receive`` (age 2), ``pipeline_port`` (age 32)
     - ``pipeline_no_t2``
   * - a write-back grant costs transmit a slot only for a listed cause
     - ``pipeline_receive``, ``pipeline_port``
     - ``pipeline_no_w2``
   * - no lost or duplicated result, progress
     - ``pipeline_receive``, ``pipeline_progress``
     - ``pipeline_write_before_match``, ``pipeline_one_slot``

All six model runs passed within the five-minute limit (the longest,
``pipeline_receive``, in 146 s on two threads), and all 19 mutants were
caught, in one run of ``make model`` that took 12.5 minutes (commit
634b96e). Its figures are in formal/README.rst ("Results").
The model does not check the 32-cycle age with units behind the offers,
the room counts of the rings, or the lost grant slots' causes beyond the
write-back rules.

Power-on reset
--------------

Every run starts with ``rst_n`` and ``hresetn`` high, drops both at 100 ps,
before the first clock edge, and keeps them low for 12 ``clk`` edges. The
reset synchronizers clear asynchronously, and the simulator clears them only
on a falling edge, so a reset that is low from time 0 would reach them only
through the synchronous path at the first clock edge. The registered core
reset, the spine copy and the slices' resets follow over the next three edges,
and from a random start they hold any value until then. The assertions are
therefore off until the 12 edges have passed, and on again before either reset
is released. The ports are judged only from
the tenth edge of reset, as before.

Sign-off's gate-level check simulates the slice's netlists inside this
testbench from all ones and from three random starts. While the resets
started low, every run failed from the third random start, at the second
clock edge, on the one-sender assertion of the ``mac_tx`` merge
(``are_tb.dut.u_tx_merge.one_sender``): ``core_reset`` still held its random
value 0 and the slices were not yet in reset. Starting the resets high fixed
that without changing any check after reset.

.. list-table:: Sign-off's gate-level check of the slice (``signoff run --only gatesim``)
   :header-rows: 1

   * - testbench
     - runs
     - synthesized netlist
     - final netlist
   * - resets low from time 0
     - 4
     - 0 of 4 (each fails from the third random start)
     - 0 of 4 (each fails from the third random start)
   * - resets falling at 100 ps
     - 4
     - 4 of 4
     - 4 of 4
   * - resets falling at 100 ps
     - 6
     - 6 of 6
     - 6 of 6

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
``latency`` run sets ``RETRY_TIMEOUT`` to 64 and aims the first reply of each
round at the cycle in which its retransmission is due on ``mac_tx``, 64 + 14
cycles after the request's first beat there, plus an offset. The offset
steps by 7 from round to round, over one unit alone (units 37 and 95 in
turn) and then 24 units, three a slice; the 24 units then run the job again
with every offset in -11 to -7, the cycles just after the time-out, where
another unit's offer may hold a due copy back until its reply is matched.

A reply is matched 5 cycles after ``mac_rx`` (4 cycles to the slice's input
register and the compare cycle), and a retransmission reaches ``mac_tx`` 8
cycles after its time-out, so at an offset of -13 the match meets the
time-out. The run checks that:

- no copy leaves for a round whose reply came at -14 or earlier;
- a copy that leaves after its reply repeats the round's header and carries
  the block of its own round, not the next block that the freed slot may hold;
- with one unit alone such a copy reaches ``mac_tx`` within its bound after
  the reply. A unit is not chosen in its compare cycle, so a copy read before
  the match was offered at least two cycles before the next request;
- the answers to copies are dropped and counted in ``DROPPED``, the copies in
  ``RETRANSMITS``, and the requests and write-back results equal the model's;
- each outcome occurs at least once.

.. list-table:: Outcomes in run ``+test=latency`` at commit 77b6ad1 (monitored bench)
   :header-rows: 1

   * - reply offset
     - rounds
     - copy before the reply
     - copy after the reply
     - cancelled
   * - -17 to -13
     - 28
     - 0
     - 0
     - (matched first)
   * - -12
     - 11
     - 0
     - 1
     - (boundary)
   * - -11 to 0
     - 236
     - 2
     - 228
     - 6
   * - +1 to +14
     - 253
     - 202
     - 51
     - 0

Offsets above +6 come from the 24-unit part, where replies queue on
``mac_rx``. The cancelled copies come from there too, because another unit's
offer can hold a due copy back until its reply is matched. With one unit alone
no copy was cancelled, because a due copy was read as soon as the timer ran
out. Before the second 24-unit job was added, seed 2 gave no cancelled copy
and failed the run's own check that each outcome occurs; with it, seeds 1 to
12 of ``+test=latency`` each pass, with 2 to 8 cancelled copies (each seed run
once in the simulator on the files as they are here, outside the sign-off
list, which holds seed 1). The
same run on the RTL of commit 77a89de, before a unit was held back in its
compare cycle, passed with the same table: no aimed round put a pick into a
compare cycle.

Empty requests during fills
---------------------------

A fill beat for a slice holds back a block request, which needs two free
cycles at the block queue, but an empty request reads no block and must leave
within the 15-cycle bound whatever the fills do. At the end of ``latency``,
units 16 and 64 of the sparse case (about half their blocks zero on every
worker, one unit in each half of the stack) run alone in turn, with replies
after 24 cycles. The DMA model holds each nonzero block of the unit until the
cycle in which the unit's reply is due on ``mac_rx``. The fill and the reply
then reach the slice within a cycle of each other, so the fill beats cover the
cycle in which the next request is chosen. A block is never held while the
unit has fewer than two blocks queued, or for more than 64 cycles. Only empty
requests are timed in this part, and the run fails if none of them was chosen
while a fill arrived. On the files as they are here, 10 of the 22 empty
requests met a fill and the worst took 15 cycles.

Stalls, refill and the held read word
-------------------------------------

Three checks stand in every run of the testbench. Each copy of a round on
``mac_tx`` must follow the round's last copy there by at least
``RETRY_TIMEOUT`` + 14 cycles, stalls included, so copies of one round never
pile up inside the engine. Two batch requests for units of one slice must be
taken at least 8 cycles apart. And ``ERROR`` is read after every stall of the
runs below and at the end of each job.

.. list-table:: Runs for the retry timer, the refill and a read cut by a core reset
   :header-rows: 1

   * - run
     - what it does
     - passes when
   * - ``faults``, second part (case ``retry_stall``)
     - unit 35 alone at the reset values, ``mac_tx_tready`` low from before
       the start until 10,240 cycles after it while the first request, an
       empty one, waits; then ``RETRY_TIMEOUT`` 100 with ``RETRY_LIMIT`` 1 to
       4, ``mac_tx_tready`` low for 3,000 cycles after a lone unit's first
       request; every reply 10 cycles after the request left; then a round
       left unanswered
     - one copy of each round leaves, no unit stops, every job ends, and the
       unanswered round's copies are exactly 114 cycles apart
   * - ``workload_refill`` (monitored bench)
     - all 96 units, 120 dense blocks each, ``BATCH`` 4, ``WATERMARK`` 4, the
       DMA model starting each batch 2 cycles after its request is taken,
       replies at exactly 128 cycles; again with replies at 110, 124 (DMA
       delay 0) and 127 cycles (DMA delay 5), with ``BATCH`` and
       ``WATERMARK`` at 6 and 6 or 2 and 4 (``+batch``, ``+watermark``, the
       polling order then unchecked), and with the 64-cycle stall
       (``+stall``)
     - ``mac_tx`` is busy in every cycle of the window, the stall aside
   * - ``read_reset`` (monitored bench)
     - 48 reads of ``STATUS`` with ``rst_n`` falling after the core's
       acknowledge, in steps of 211 ps through the ``hclk`` cycle before the
       slave samples the word
     - every read gives 0x00000002, the word the core answered

Each of these checks has been seen to fail on RTL without the behaviour it
checks; the runs, with their failure lines, are in
runs/bench-checks.rst.

``read_reset`` times each fall by the core's held word, which no port
shows, so it runs only in the monitored bench, which passes the word up.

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
exhaustion. ``fill_burst`` and ``latency`` joined the slice's runs later for
its mutants (below) and can only add to its figures. There are no exclusions.

One branch stays unreached: the AHB slave's wait in its request state for the
acknowledge of an earlier request (rtl/are_ahb_slave.sv, the implicit else of
``handshake_free`` in ``REQUEST``). Only a request that a core reset cut can
leave an acknowledge outstanding, and during the reset the core returns it at
once. At the specified clock ratio it is back before a pipelined read behind
the cut transfer reaches the request state, in all 15 cut transfers of each
``core_reset`` run. It is not excluded, because it is not proved unreachable.

Mutants
-------

Sign-off's mutant check runs in CI. On the RTL and testbench of commit f0c080b
it caught all 30 mutants over all modules and 18 of the 20 in control logic,
and set aside 17 more by rule (idle RAM pins, unused reads, word order or scan
mode), which were redrawn (``signoff run signoff/chambeshi_are.toml --only
mutants``, 758 s with three jobs). Its own proof did not close on the two
survivors, 102 and 107, within its limit. Neither can be caught by a test, as
the next section shows, so no run was added for them.

An earlier run, on the testbench before the change below, left one survivor in
rtl/are_unit.sv: bit 1 of a unit's count of index reads in flight
(``inflight``) held at 0, in unit 1 of slice 7. It shows only when a unit that
holds one index entry receives a final batch of two blocks. Three index words
(two blocks and the marker) then wait at once, and with the count wrong a
fourth read is issued into the three entries, so the marker is lost. The
``config`` run now repeats its deepest job (batch 9, watermark 10, 20 blocks)
with replies after 150 to 200 cycles, so that a unit still holds its last
block when its final batch arrives. The mutant fails that run, and so did the
same fault put by hand into five other units of the job in turn (units 84, 90,
95, 3 and 53).

The top's survivors
~~~~~~~~~~~~~~~~~~~

Both mutants were put by hand into copies of the RTL, outside the repository.
Every run of the bench and of the monitored bench passes on each copy in the
simulator (the 12 runs of design.json and ``workload_spread``,
``workload_stall``, ``shared_port`` and ``stop_with_offers``), as sign-off
found.

Mutant 107 (rtl/are_top_arbiter.sv, bit 3 of ``reserved - 4'd1`` held at 0 in
the write-back arbiter's ``kept``) is equivalent. Write-back grants are always
of two beats, and the arbiter grants only while ``room_two`` shows at most 6
of its 8 slots reserved, so ``reserved`` never exceeds 8. A beat leaves the
``writeback`` port only after its grant has reserved its slot, so ``reserved``
is at least 1 whenever ``beat_sent`` is high. ``reserved - 1`` is then between
0 and 7, and its bit 3 is 0 with or without the mutant. The ``backpressure``
runs already hold all 8 slots while ``writeback`` stalls (2,341 cycles with
seed 1 and 916 with seed 3, counted in a copy of the testbench that was not
kept), so the mutant is exercised there and changes nothing.

``make wb-room-proof`` proves it. formal/wb_room_pair.sv runs the arbiter as
written beside a copy with the bit held, which make derives from
rtl/are_top_arbiter.sv. Both take the same write-back offers and any transmit
decisions, and the real chain and write-back queue return the sent beats of
the first to both. sby's PDR engine shows that their outputs never differ
after the first core reset (474 s on one thread, on the RTL of commit
f0c080b). The same copy with bit 2 held differs after 8 cycles, which shows
that the check can fail, and it fails the ``backpressure`` run with seed 3 in
the bench as well (job 0 does not finish). The target is not part of CI.

Mutant 102 (rtl/are_top_ingest.sv, ``fn_valid != '0`` held at 0 in
``u_ingest.busy``) lowers ``busy`` in a cycle in which a fill beat stands in
``FN`` alone. ``busy`` reaches the ports only through the core's idle level,
which also needs ``run`` low and ``slices_idle`` high. ``slices_idle`` follows
``run`` by eight edges (the spine's three delay registers, the copy at each
slice, the slice's own ``cfg_run`` register and its ``status_idle``, and the
top's two status registers), while a beat reaches ``FN`` two or three cycles
after a decision taken with ``run`` high. The cycle therefore matters only if
the engine started at most seven cycles before it and has already stopped
again. A stop by ``CONTROL`` needs a second register handshake, which the core
takes about 20 cycles after the start at the earliest, and a core reset clears
``FN`` together with ``run``.

That leaves an AHB reset in the first cycles of a job. If the first polled
unit (local number 0) gets a one-block stream whose block is all zero, at the
DMA engine's least latency, its marker stands in ``FN`` in the last cycle
before the slices stop reporting idle, and an AHB reset that falls one or two
cycles earlier makes the mutant raise the idle level for one cycle. We ran
that case in a copy of the testbench, on the RTL and on its copy with the
mutant: the level rises for that cycle with the mutant and stays low without
it. A ``STATUS`` read cannot sample it, because the AHB reset blocks the
core's side of the handshake, so only the ``hclk`` synchronizer of the
configuration write check could, and no ``hclk`` edge falls in that cycle. The
cycle starts 12 ``clk`` periods after the first ``clk`` edge that follows the
``hclk`` edge of the start's request toggle, so it lies between 10.67 and
12.44 ns after that ``hclk`` edge, while the next ones come 10 and 12.5 ns
after it. At the specified clocks the mutant is therefore equivalent at the
ports, with 56 ps to spare. With the clock ratio off by about 0.5% a
configuration write held across the end of the AHB reset could be answered
OKAY instead of ERROR, but the slices have stopped and report ``status_idle``
before that answer is given, so both answers meet doc/interface.rst and no
check taken from the specification can tell the mutant from the design.

The slice's draw
~~~~~~~~~~~~~~~~

The slice's mutant check draws its own 30 and 20 from the slice's RTL and
runs them through the top's testbench with the slice's list of runs, where
every slice of the engine carries the mutant. With the four runs of that list
before, it caught 23 of 30, with 2 proved equivalent, and all 20 in control
logic. ``fill_burst`` and ``latency`` were added to the list, and the empty
requests above to ``latency``.

.. list-table:: Slice's draw (``signoff run signoff/are_slice.toml --only mutants``)
   :header-rows: 1

   * - testbench
     - all modules
     - control logic
     - survivors
   * - four runs, resets low from time 0
     - 23 of 30 (2 equivalent)
     - 20 of 20
     - 2, 12, 14, 16, 19, 23, 25
   * - six runs, empty requests during fills
     - 26 of 30 (2 equivalent)
     - 20 of 20
     - 14, 19, 23, 25

The three that are now caught:

- Mutant 2, bit 2 of unit 8's write pointer inverted where it steps past a
  final block and its marker. The pointer can fall back behind the marker, so
  the marker is never read and the unit never finishes. ``fill_burst`` and
  ``sparse`` already failed it, and ``fill_burst`` is now in the slice's list.
- Mutant 16, bit 5 of unit 1's retry timer held at 0. The unit retransmits
  before ``RETRY_TIMEOUT``, which the aimed replies of ``latency`` (time-out 64)
  reject.
- Mutant 12, unit 4's empty requests waiting for the block queue port as a
  block request does. It changes only timing, and no run had timed an empty
  request while fills arrived. The empty requests of ``latency`` fail it with
  a request 17 cycles after its reply.

The four that survive:

- Mutant 25 (rtl/are_unit.sv, ``slot <= picked_slot``, loaded whenever
  ``slot_held`` is low instead of only at a pick) is equivalent. ``slot`` is
  read only through ``reply_slot`` in a cycle with a matching reply, which
  needs ``sent``. ``sent`` rises only after a pick has set ``slot_held``, and
  the two fall together at the match or the clear. While ``slot_held`` is high
  neither version loads ``slot``, and in the cycle in which it rises both load
  the same ``picked_slot``. The proof did not close within its limit.
- Mutant 23 (rtl/are_unit.sv, the wrap compare of ``word_write_second`` in
  unit 8 taking bit 4 of ``word_write_next`` inverted) cannot be seen from the
  engine's ports. ``word_write_second`` is used only for the fill that writes a
  final block and its marker. The mutant changes the new write pointer only
  when ``word_write_next`` is 4 (to 0 instead of 5) or 20 (to 21 instead of 0).
  Either lies beyond the marker in ring order, so the marker is read as
  before. The unit may then read a few stale words behind the marker into its
  entries, but a unit whose head is the marker sends only empty requests with
  next index all ones, and uses no entry after the head. The scheduler polls no
  unit after its final block, and every stop clears the pointers. The slice's
  ports could show it only with a fill after a final block, which the top never
  sends.
- Mutant 14 (rtl/are_slice_arbiter.sv, the prefetch arbiter's ``upper[1]``
  true only at pointer 0 instead of 0 or 1) changes the order of index reads.
  Right after unit 0 has read, unit 1 waits behind any higher unit, and behind
  unit 0 while no higher unit asks, which a unit does for at most three
  entries. With one unit the arbiter has nothing to order. It moves only the
  cycle in which unit 1 learns an entry, and unit 1 knows its head and the
  entry after it long before its reply in every run. The specification bounds
  a request's latency only for a unit alone, so no check in the testbench sees
  it.
- Mutant 19 (rtl/are_unit.sv, bit 1 of unit 4's ``inflight`` inverted in its
  update) adds 2 to the count of reads in flight in every other cycle. It
  holds back a second read in a row for one cycle, so it slows the prefetch of
  that unit. It never lets a fourth read into the three entries. The count
  reads low (0 instead of 2) only in a cycle with two reads in flight, and
  such a cycle falls in the wrong phase only when the two reads started with
  no entry held, so a third read is due anyway. The ``workload`` run ends 8
  cycles earlier with it (14,346 against 14,354), and no check bounds that.

Mutant 0 (the prefetch arbiter's ``upper[5]`` compared with the pointer's bit
0 held at 1) is equivalent, because 5 >= p and 5 >= (p | 1) agree for every
pointer value p. The check proved it within 5 s in three of the four runs that we have, but in
one run on a loaded machine the proof stopped at its limit, the mutant counted
as a survivor and the draw fell to 25 of 30, below the bar of 26.

Checks of our own
-----------------

These cover what sign-off does not; each fails on its bad input in
tests/cases (``make xprop-bad``, ``make scan-shift-bad``, ``make test``).

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - last result
   * - reset from X (``make xprop``)
     - the simulator starts the engine's RTL with every register unknown,
       applies both resets and checks for some hundreds of cycles that no
       control output is X or Z; the slice alone likewise
     - pass: 533 ``clk`` and 190 ``hclk`` cycles, reads of ``CAPABILITY`` and
       ``STATUS``; slice 399 cycles
   * - scan shift (``make scan-shift-slice``, ``scan-shift-top``)
     - traces every chain in the final netlists (SI to QN, lockup latches,
       buffers) and shifts a pattern through all eight at once
     - pass on sign-off's netlists of are_slice-signoff-1 (8 chains of 1,095
       or 1,096 flops), chambeshi_are-signoff-1 (8 chains of 12,524 to
       12,532 stages, one lockup latch each) and chambeshi_are-route-5
       (12,598 shift cycles, the chains through the slices first)
   * - flat timing and skew (``make flat-timing``)
     - both levels' final netlists and parasitics in OpenSTA, each slice's
       with ``-path``, at SS and FF in both modes
     - fail on chambeshi_are-route-30 (chambeshi_are-flat-7, on
       chambeshi_are-signoff-20's parasitics): func SS setup +6.3 ps, hold
       +13.0 ps, core skew 95.0 ps, boundary skew up to 46.3 ps; func FF
       hold +4.2 ps, core skew 66.9 ps, boundary skew up to 20.6 ps; shift
       hold +13.4 ps at SS, +5.1 ps at FF; 150 drivers without parasitics
       in each session (signoff/pending)

Known gaps
----------

- The rate runs use dense streams. With sparse streams the units start
  with fewer held blocks, and no run measures the rate there.
- No run bounds the time from a start to the first request
  (doc/interface.rst, "Starting and stopping").
- Credit and watermark checks are one-sided, because the testbench sees a freed
  block later than the engine does.
- The latency bound is checked only with one unit running.
- A register read that a core reset meets before the core's answer has
  crossed returns 0, as the interface states; ``read_reset`` times its falls
  after the acknowledge and does not judge that case.
- The gap check allows no slack: a copy one cycle earlier than
  ``RETRY_TIMEOUT`` + 14 fails.
- The two same-cycle collisions of the interface table (a ``STATUS`` W1C write
  meeting a new core reset, a counter read meeting an increment) are not
  tested.
- No aimed reply put a unit's pick into its compare cycle, so the rule that a
  unit is not chosen there is checked only by the absence of late copies.
- ``test_mode`` is checked only for the two resets with the engine idle;
  a job does not run in it, because the clock gates are then forced open.
- Gate-level simulation of the top ran in chambeshi_are-signoff-1 (24 of 24
  runs pass on its synthesized and final netlists).
- Mutant 102 of the top is equivalent at the ports only at the specified
  clock ratio, with 56 ps to spare in one case of an AHB reset at the start
  of a job (Mutants).
- The slice's mutant check passes at exactly its bar, 26 of 30, and only when
  the proof of mutant 0 closes in time. Mutants 14 and 19 change only when a
  unit learns its next index entries, which no check bounds when several
  units share a slice.
