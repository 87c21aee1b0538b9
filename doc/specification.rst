Chambeshi-ARE specification
===========================

Chambeshi-ARE is the NIC side of a streaming sparse all-reduce. The DMA engine
brings gradient blocks from the host, the engine drops the all-zero ones, and
96 coordination units each run one stream against one switch aggregator. In
every round a unit sends its block for the round's index, or an empty request,
together with the index of its next nonzero block. The switch adds the blocks
of all workers and answers with the sum and the smallest next index over the
workers, which is the index of the next round. Every summed block goes back to
the host over the write-back stream. The round protocol and block format follow
the SmartReduce paper (*SmartReduce: sparse all-reduce*, Section III-C, Section
IV "Numerical Format" and Section V "Reliability").

The ports and registers are in doc/interface.rst.

Round protocol
--------------

Each unit keeps an expected index E, 0 at the start of a stream, and a round
sequence S, 0 at the start of a stream. Its queue holds the indices of its
nonzero blocks in increasing order, ended by a marker with the all-ones index.
The head H is the first entry.

A round is one request and its reply:

1. If H equals E, the unit sends a block request: the block at H, index E, next
   index equal to the entry after H (all ones if that is the marker), the
   block's scale and sequence S.
2. Otherwise it sends an empty request: index E, next index H (all ones once
   only the marker is left), scale 0 and sequence S.
3. A reply is accepted only when its aggregator id, index and sequence equal
   those of the unit's outstanding request. Anything else is dropped and counted
   on its first beat, before it takes a result slot or changes any state.
   Between an accepted reply and the first beat of its next request, and once
   it is done or stopped, a unit has no request outstanding and accepts no
   reply.
4. On an accepted reply the unit sets E to the reply's global next index and
   increments S. If the request carried the head block, that block is freed
   and H moves to the next entry. A reply of kind sum is written back to the
   host with its index and scale; a reply of kind empty is not.
5. When E becomes all ones, every worker has finished and the unit is done.

Before a unit sends a request it must know H, the entry after H when H equals E,
and have a result slot reserved, because the reply may be a sum whichever kind
it sent and ``mac_rx`` cannot be stalled.

Example. Worker A has nonzero blocks 2 and 5, worker B has 0 and 5. In round 0
(E = 0) A sends empty with next 2 and B sends block 0 with next 5. The switch
replies sum(0) with global next 2. In round 1 A sends block 2 with next 5 and B
sends empty with next 5; the reply is sum(2), next 5. In round 2 both send block
5 with next all ones, and the reply sum(5) with next all ones ends the stream.
Each worker writes back blocks 0, 2 and 5.

Retransmission. A unit starts its timer when its request's first beat
leaves the engine on ``mac_tx``, which the top reports back to the unit's
slice. If no accepted reply arrives within ``RETRY_TIMEOUT`` cycles it sends
the same request again, with its header unchanged (sequence included),
re-reading the block from the same queue slot. The timer starts again when
the retransmission's first beat leaves ``mac_tx``. While a copy of the
unit's request is still inside the engine (in the slice, the chains, the
transmit ring, the skid or the port register) the timer does not run, so a
stall of ``mac_tx`` uses neither time-outs nor retries. When nothing else
competes, a retransmission's first beat is taken on ``mac_tx``
``RETRY_TIMEOUT`` + 14 cycles after the first beat of the copy before it.
If it runs out after the
``RETRY_LIMIT``-th retransmission, the unit sets its error bit and stops. An
accepted reply stops the timer and clears the retry count. A reply matched in
the cycle in which the timer runs out wins, and the time-out has no effect.
Because the sequence changes only on an accepted reply, a second answer to a
retransmitted round (from the switch's shadow copy) carries an old sequence
and is dropped.

A retransmission that has not been read into the transmit staging
when its round's reply is accepted is cancelled. The reply frees the block slot
that it would read, and that slot may already hold the next block. A
retransmission that has already been read leaves, and its answer is dropped as
a duplicate.

Sizes and rates
---------------

The engine must carry one 128-byte block every two cycles, which is 512 bits a
cycle on each of the four external streams (ingest, ``mac_tx``, ``mac_rx`` and
write-back). A reply returns within 128 cycles, and the path from a reply at the
``mac_rx`` port to the next request at the ``mac_tx`` port adds at most 14
cycles (see Latency budgets). A round therefore takes at most about 142
cycles, and one block every two cycles needs about 71 rounds in flight. Each
unit has one round in flight, so the 8N = 96 units at the built size N = 12
give 1.35 times that. The accepted range
of N (12 to 20) gives 96 to 160 units and keeps the block rate. N was set to 12
from the first synthesis, as the size nearest the planned 26,000 cells a slice
(runs/sizing.rst).

.. list-table:: Memories of one slice at N = 12
   :header-rows: 1

   * - memory
     - macros
     - organisation
     - share of a unit
   * - block queue
     - four ``fakeram_256x128``
     - 512 bits by 256 rows, one block in two rows
     - 128 / N = 10 blocks
   * - index FIFO
     - one ``fakeram7_256x32``
     - 32 bits by 256 words, a ring per unit
     - 256 / N = 21 words
   * - receive buffer
     - two ``fakeram7_64x256``
     - 512 bits by 64 rows, one result in two rows
     - shared pool of 32 results

Seven SRAMs in each of eight slices give the 56 macros of the engine.

An index FIFO word holds a block's index in bits 23 to 0 and its scale in bits
31 to 24. The end of a stream is a separate marker word with the all-ones
index, because index, scale and a final flag would need 33 bits. A unit holds at
most 10 blocks and one marker, so 21 words are enough.

Top level
---------

Refill scheduler
~~~~~~~~~~~~~~~~

The scheduler keeps, for each unit, a credit count (free block slots as seen
from the top, B = 128 / N when a job starts), a flag for an outstanding batch
and a flag for a final block seen. It polls the units in the order
unit s * N + k, stepping the slice s from 0 to 7 before k advances. The
eight units of one k form a group, which is fetched in one cycle, and its
eligible units are asked in slice order, one a cycle. A slice whose last
batch request was taken fewer than eight cycles before rests, and its unit
waits for the rest to end, so a slice is offered at most one batch in eight
cycles and the requests keep the order of the poll. A group with no
eligible unit takes one cycle. A unit is asked for a batch of
``BATCH`` blocks when the engine runs, the unit is enabled, it has no batch
outstanding, it has not seen its final block, it holds fewer than
``WATERMARK`` blocks and it has room for the whole batch.

A credit comes back for every block slot that the slice frees (``pop``), at
once for every all-zero block that the scan drops, and at the batch's
``tlast`` for every block asked for and not delivered. Only one batch per unit
is outstanding, so every batch is closed by its own ``tlast`` and all credits
are back when a stream ends. After a final block the unit is not polled again
until the next job.

Priming. Ingest carries at most one block every two cycles, which is
exactly the rate at which ``mac_tx`` sends them, so while both run at full
rate the number of blocks that the units hold stays as it was when
transmission started. A unit needs two held blocks to send (its head and
the entry after it), and a refill asked at the watermark arrives only after
the batches queued ahead of it in the DMA engine. Were transmission to start
with the first block, the units would settle at about 280 blocks among the
96 with about 56 batches queued ahead of every request, so about 20 units
would wait for a refill at any time and the ready ones would run short now
and then. The transmit arbiter therefore grants nothing after a start until
the first polls have filled every enabled unit, that is until no enabled
unit has a batch outstanding or is still eligible, unless it has seen its
final block (``primed`` in the scheduler). Each unit then starts filled in
whole batches to at least ``WATERMARK`` blocks, or until no further batch
fits. In ``workload_refill`` they hold 376 through the window, the DMA
engine's queue stays between 15 and 45 batches, and at most five units wait
for a refill at a time. The time from a start to the first request is given
in doc/interface.rst, "Starting and stopping". A stop opens the gate at
once, so offers held at a stop still drain.

``BATCH`` must be at most B - 1 and ``WATERMARK`` at least 2. A unit needs two
entries to send its head block (the head and the index after it), so with a
batch of B, or a watermark of 1, a unit holding one block could wait forever for
a batch that never fits. For the same reason a unit needs at least two block
slots, because the entry after its head is another block unless it is the
marker. The accepted range of N gives B from 6 to 10.

Zero-detect scan and distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingest is never stalled. The scan holds a block's first beat in ``s2``, ORs
both beats, drops an all-zero block and returns its credit. A dropped block
that carries the final flag still sends a marker to its unit. Every other
block goes to its slice as two fill beats. The decision launches into ``F0``,
which feeds ``FN``. ``FN`` drives the fill ports of slices 0 to 2 and,
through an inverter on every bit, the register ``FS``, which drives slices 3
to 7, so no register drives the whole die. A fill beat therefore reaches
slices 3 to 7 a cycle later than slices 0 to 2. There is no fill register at
a slice's port edge, because ``FN`` and ``FS`` reach every pin they drive
within one hop (Register stages) and the slice registers its inputs itself.

Each slice is told two cycles ahead of every ingest beat for one of its units
while the engine runs (``fill_early``), so that it can plan its block queue
reads around the fills. The mark is made before the zero test, so a beat that
the scan then drops, or that belongs to a unit with no batch outstanding,
leaves a mark with no fill beat behind it. Such a mark costs the slice at most
the read window it kept free. The marks of slices 3 to 7 pass one more 1-bit
register, as their beats pass ``FS``.

While the engine is stopped every ingest beat is accepted and discarded. After
a core reset the engine stays stopped until the host starts it again, so the
rest of a batch that was cut by the reset never reaches a queue.

Output ports and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has one output port, which carries a transmit beat or a
write-back beat in any cycle. The slice offers a request with a one-cycle
pulse on ``tx_offer`` (with ``tx_offer_single`` for a one-beat request) and a
result with one on ``wb_offer``, and the top answers each with a one-cycle
grant. A slice holds at most one transmit offer and one write-back offer at
a time, and makes its next offer of a stream only once it has captured the
grant of the last. The top keeps one pending offer a slice and stream, with
the one-beat flag of a transmit offer. A slice offers only a packet that it
is sure to have staged by the earliest grant, and honours every grant at
once.

The port has no register of its own. Its header and data fields are an
AND-OR, one gate level, of the slice's transmit and write-back launch
registers under a stream select for each stream, which the slice loads at
the launch edge from the captured grant. ``out_valid``, ``out_writeback``,
``out_first``, ``out_last`` and ``out_kind`` are registers. A select loaded
one edge earlier, at the grant's capture, would be set while the other
stream's second beat may still be on the port.

Both arbiters decide at the edge after a slice's offer register, from the
offers they hold and from the offer wires of that cycle, so an offer in cycle
t can be granted in cycle t + 1. A grant in cycle g puts the packet's first
beat on the slice's port in cycle g + 2 and a second beat in g + 3. The
slice captures the grant at edge g + 1 and can offer again at g + 2, so a
slice alone offers at most once every 3 cycles. The transmit arbiter grants
round robin over the slices at packet boundaries and grants the next packet
while the last is still on its way, so that packets of different slices
follow each other on ``mac_tx`` with no idle cycle. After a
two-beat grant it grants nothing in the next cycle. Write-back grants round
robin over the slices as well, two beats at a time. Each arbiter grants only
as many beats as it has room for behind its port.

The transmit arbiter decides first, and these rules keep the two streams
apart on every slice's port while keeping ``mac_tx`` busy.

.. list-table:: Rules for the shared output port
   :header-rows: 1

   * - rule
     - arbiter
     - does not grant
     - because
   * - T1
     - transmit
     - a slice that write-back granted one cycle earlier
     - the beats would meet at the port
   * - T2
     - transmit
     - a slice whose write-back offer has waited 32 cycles, while write-back
       has room for two beats
     - write-back must not wait without limit behind a slice that transmit
       keeps granting
   * - W1
     - write-back
     - the slice that transmit grants in the same cycle, or granted a
       two-beat packet one cycle earlier
     - the beats would meet at the port
   * - W2
     - write-back
     - a slice whose one transmit offer is pending, or on its ``tx_offer``
       wire in this cycle, unless transmit grants a two-beat packet in this
       cycle, another slice still holds a transmit offer that transmit may
       grant in the next cycle, or the slice's write-back offer has waited
       32 cycles
     - the grant would stop transmit from granting that slice in the next
       cycle (T1)

The age in T2 and W2 is that of the slice's write-back offer, counted from
the cycle its ``wb_offer`` arrives. It is 32 rather than 16 cycles because,
with all eight slices offering, the write-back round robin alone can keep an
offer waiting 16 cycles. An offer that has reached its age goes ahead of the
write-back round robin, so it is granted at the first edge that W1 allows, at
most one edge after T2 has first held transmit off, and transmit loses no
more than the two cycles counted below. In a backlog, transmit grants a
two-beat packet every other cycle and write-back grants other slices in the
same cycles, so both streams keep their full rate.

A write-back grant can still cost ``mac_tx`` a cycle in two cases, which the
rate runs count (Sustained rate). Under T2, when the aged slice is the only
one with a transmit offer, transmit loses two cycles. And when write-back
grants a slice that holds no transmit offer, and that slice's first offer
arrives in the next cycle while no other slice holds one, T1 delays its
grant by a cycle. For example, slice 5 alone has a ready unit, transmit has
granted slice 2's last two-beat packet at edge 7, and slice 5's offer
register loads at edge 8. Write-back may grant slice 5 at edge 8, and
transmit then grants it at edge 10 instead of 9.

An offer is never withdrawn. When ``cfg_run`` falls the slices make no new
offers, the arbiters go on granting every offer they hold, and every granted
packet is sent. The engine is stopped and idle once neither arbiter holds an
offer, all granted room has come back and every slice reports
``status_idle``. A stop that cleared an offer on one side only could leave a
staged request that is never granted, or a grant for a request that is gone,
and room that never comes back.

Transmit and write-back chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top joins the slices' output ports in chains of gates that stand in the
middle of the spine, level with the output pins of their slices, so that a
slice's port wires run straight across into its gates. A gate takes the beat
of a slice whose stream select is set. The selects come from the grants, not
from the slices' pins: a register in the arbiter passes each grant on, and a
select register for each slice and stream loads two cycles after the grant
and holds for a second beat. Each gate box keeps its own copies of the
selects of its slices (about 75 gate inputs a copy), and synthesis keeps the
copies apart. A slice drives 0 on the fields that its stream does not use, so
the gates combine clean values.

- Transmit. Slice 0's port wires come down to the gates of slice 1, which
  take the beat of slice 0 or 1, and the chain goes on to ``A_N``, where
  slice 2's beat joins. Slices 3, 4 and 6 join in ``A_M``, level with the
  pins of slices 4 and 6, and slices 5 and 7 in ``A_S`` above the transmit
  ring. ``A_N``, ``A_M`` and ``A_S`` meet in ``A_Q``, which writes the ring,
  so every transmit beat passes exactly two top registers before the ring.
- Write-back. The gates of slice 1 also start the north chain, which ends in
  ``W_N`` with slice 2's beat. The south chain starts at the gates of slices
  5 and 7 and ends in ``W_S`` beside ``A_M``, which also takes slices 3, 4 and
  6. ``W_N`` and ``W_S`` write the write-back ring in the band, so every
  write-back beat passes one register before the ring.

Each ring is read into its port register, or into the skid register beside
it, in one cycle. The port's ``tready`` acts only on the port register. When
the port stalls, the ring's beat moves into the skid register instead, and
the port register takes it from there, so the ring moves on registered state
alone. The room that an arbiter grants counts the ring, the skid and the port
register. A transmit grant's room comes back 9 cycles later, so a beat every
cycle needs 10 slots, which are the 8 entries of the transmit ring, the skid
and the port register. A write-back grant's room comes back 7 cycles later,
and its 8 slots are a ring of 6, the skid and the port register.

Sent reports. The top copies the ``mac_tx`` handshake at the pins, and each
first beat that the MAC takes is turned into its engine unit (the aggregator
id less ``AGG_BASE``), then its slice and local number, and reaches that
slice's ``tx_sent`` and ``tx_sent_unit`` ports four edges after the edge at
which the beat was taken. The slice registers them, and the unit reloads its
retry timer one edge later. A unit counts its copies that have left the
slice and not yet been reported. The transmit ring keeps order, so at most
two are inside at once (a retransmission, and the next round's request
after an earlier copy's reply), and the timer runs only once the count is 0.

For the testbench the top shows its selects as two 8-bit signals,
``tx_select`` and ``wb_select`` (doc/interface.rst, "Slice ports").

Each slice's aggregator id base, ``AGG_BASE`` + s * N, is a static register,
so only the local unit is added on the way. Reply writes have priority at the
receive buffer, so a slice starts a result's two row reads only in a cycle
when no reply beat is in its input register or its write stage. A later reply
reaches the buffer after both reads, and the offer goes out with the first of
them.

Receive steering
~~~~~~~~~~~~~~~~

The unit of a reply is its aggregator id less ``AGG_BASE``, modulo 2^16. A
reply for a unit outside the engine, or arriving while the engine is stopped,
is dropped, and the first case is counted in ``DROPPED``. Every other reply
goes to its slice, whether its unit is enabled or not. ``r0`` at the
``mac_rx`` pins feeds ``r1`` in the band, which finds the unit and checks its
range. ``r2`` in the spine drives the receive ports of slices 2 to 7 and,
through an inverter on every bit, ``r3N``, which drives slices 0 and 1. A
reply therefore reaches the input register of slices 2 to 7 three cycles after
``r0`` has captured it, and of slices 0 and 1 four cycles after. Each slice has
a port of its own, so the earlier arrival collides with nothing. The slice
drops a reply that does not match and counts it on ``status_drop``. That
includes every reply for a disabled unit, which never has a request
outstanding. Steering never stalls.

Registers and the clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers are on ``hclk``. Configuration can be written only while the
engine is stopped and idle, so it is static whenever a unit runs. A start
command crosses to ``clk`` by a request and acknowledge handshake through
two-stage synchronizers. The core then captures the configuration into its
own capture register and registers it again before it fans out. Its copies
on the spine and at each slice change only at a start, at least three cycles
before any slice sees ``cfg_run`` rise, so the paths from the spine copies to
the slice copies carry no hold check. Reads of core
state use the same handshake: the core copies the word into a holding register
that ``hclk`` reads after the acknowledge.

Slice
-----

Coordination unit
~~~~~~~~~~~~~~~~~

Each unit holds its state, expected index, round sequence, queue pointers,
retry timer and count, and its reserved result slot. It also keeps its head
entry and the next two index words in registers, read ahead from the index FIFO
in free cycles, so an accepted reply never waits for an index read.

A reply header is captured in the slice's input register. In the next cycle
it is compared with the unit's outstanding request, and on a match the unit
takes the new expected index, frees its head block if the request carried it,
and chooses its block queue read pointer. This match is fixed at one cycle.
The unit is picked in the next cycle and its offer is out two cycles after
the header was captured. With the earliest grant, the top's first transmit
register captures the request's first beat six cycles after the header was
captured (Latency budgets).

A request's header is taken into the transmit staging, and its block read
is issued, in the cycle its unit is chosen for an offer. The slice has one
staging pair for each stream. Row 0 of a transmit block goes straight into
the transmit launch register and row 1 into a staging register, which the
launch register takes at the second beat. Write-back stages a result the
same way. A unit is not
chosen in the cycle in which a reply header for it is compared, whether or not
the reply matches. A retransmission that is due when its round's reply matches
has therefore not been read, and the match cancels it.

A retransmission chosen in the cycle before its reply is compared has been
read, so it leaves. Its second row is read in the cycle after the match, when
the block slot has already been freed, and still finds the old block. The slot
can be refilled only after ``pop_valid`` has returned its credit to the top and
a new batch has come through the DMA engine, the scan and the fill bus, which
takes many more cycles.

Memories and their ports
~~~~~~~~~~~~~~~~~~~~~~~~

Each memory has one port. At the block queue and the index FIFO, fill writes
never wait. A transmit read of a block takes the port in two consecutive
cycles, row 0 in the cycle of the offer and row 1 in the next, and the slice
chooses a unit with a block only when ``fill_early`` shows that no fill beat
takes either cycle. A row is staged two cycles after its read. For an offer
in cycle t, row 0 is therefore staged in t + 2 and row 1 in t + 3, and the
beats of the earliest grant (t + 1) are on the port in t + 3 and t + 4. The
next offer comes at the earliest with the last request's first beat, so two
transmit reads never overlap, and its row 0 reaches the launch register two
edges later, once the last request's beats have left the port. An empty
request loads a zero row 0 at the same edge. A block's index word is written
into the index FIFO with the
block's first beat, but the unit's write pointer passes it only with the
second beat, so the word reaches the unit only after both rows are in the
block queue.

At the receive buffer, reply writes never wait and write-back reads use the
free cycles. A result slot is reserved from a shared free list of 32 when a
unit is chosen for a new request. A retransmission uses the slot of its round
and reserves none. A reply beat is written only after its header has
matched, into the slot that the match selected, and the second beat goes to
the slot recorded with the first. Once its reply is accepted a unit holds no
slot. An empty reply returns the slot to the list at once, and a sum keeps it
until the result's second row has been read for write-back. At N = 12 this
leaves 20 slots for results waiting on write-back, and at N = 20 still 12,
where a fixed share would give each unit only one slot.

Write-back takes the results of a slice in one queue, in the order in which
their second rows are written, so the results of each unit leave in round
order. It reads a result's two rows in consecutive cycles, and starts only when
no reply write can take the port in either of them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - ``clk``
     - 1.125 GHz (888.8 ps)
     - the core: scheduler, scan, buses, slices
   * - ``hclk``
     - 400 MHz, asynchronous to ``clk``
     - the AHB-Lite registers

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz
from the tester and are timed as one clock, clock gates are forced on, and the
reset synchronizers are bypassed by ``test_mode``.

Each domain has its own reset synchronizer, with asynchronous assertion and
synchronous release. Every other register uses a synchronous reset, because
the kit's scan flop has none, and every clock gate is forced on while its
domain's synchronized reset is asserted, so a gated register is reset too.

A core reset alone stops the engine, empties every queue, credit and round,
and sets the sticky ``STATUS.core_reset``. The registers keep their values. An
AHB reset alone returns the registers to their reset values, and its
synchronized level stops the engine at once and blocks configuration captures.
The core's capture register is not cleared by it, so the core never takes a
half-reset configuration word.

Latency budgets
---------------

Every bound is counted from the edge at which a beat is captured behind one
port to the edge at which it is captured behind the next. A beat crosses
``mac_rx`` when ``r0`` captures it, a slice's receive port when the slice's
input register captures it, a slice's output port when the top's first
register captures it (``A_N``, ``A_M`` or ``A_S`` for a request), and
``mac_tx`` when the MAC takes it (``mac_tx_tvalid`` and ``mac_tx_tready``
high at an edge), one edge after the port register has launched it.

.. list-table::
   :header-rows: 1

   * - path
     - bound
     - counted between
   * - ``mac_rx`` port to slice port
     - 4 cycles for slices 0 and 1, 3 for slices 2 to 7
     - ``r0`` capturing a reply's first beat, the slice's input register
       capturing it
   * - reply at the slice to its unit's next request
     - 6 cycles
     - the slice's input register capturing the reply's header, the top's
       first register capturing the next request's first beat
   * - slice port to ``mac_tx`` port
     - 4 cycles
     - the top's first register capturing the beat (then ``A_Q``, the ring
       and the port register), the MAC taking it
   * - sustained rate
     - 2.0 cycles per block
     - the rate runs below, block requests on ``mac_tx`` over a window of
       whole packets

At the top's ports a reply's first beat leads to the unit's next request 14
cycles later for slices 0 and 1 (4 + 6 + 4) and 13 for slices 2 to 7, when
nothing else competes. In the slice, the input register captures the header
at edge c, the match is done at c + 1, the offer register loads at c + 2 with
the read of row 0, the top's grant register at c + 3, the slice captures the
grant at c + 4 and launches the first beat at c + 5, which the top captures
at c + 6. No bound has a cycle to spare for slices 0
and 1, so a stage added later on this path must replace one. doc/merge_plan.rst
("Latency and rate") follows one reply of slice 1 edge by edge.

Sustained rate
~~~~~~~~~~~~~~

``mac_tx`` carries at most one two-beat block request every two cycles, so
the rate cannot be better than 2.0 cycles a block, and a steady stream
meets it only if ``mac_tx`` is never idle. Every bus carries one beat a
cycle and every transmit beat passes the same four registers, so grants two
cycles apart keep ``mac_tx`` busy whichever slices they go to.

The figure comes from three testbench runs. In each, the window opens and
closes at the first beat of a block request, so that it holds whole
packets, and the figure is the window's cycles over the block requests whose
first beat leaves ``mac_tx`` in it, printed to four decimals. It is then 2
plus the idle ``mac_tx`` cycles over the block requests, and it meets 2.0
only if ``mac_tx`` is never idle in the window (the stall of
``workload_stall`` aside). Each idle cycle adds about 0.0002 over a window of
about 10,000 cycles, which three decimals would hide or show depending on
the window's length.

.. list-table:: Rate runs
   :header-rows: 1

   * - run
     - replies
     - result
   * - ``workload``
     - every reply after exactly 128 cycles
     - the figure that sign-off reads
   * - ``workload_spread``
     - spread evenly over 1 to 128 cycles
     - the figure with replies out of order
   * - ``workload_stall``
     - as ``workload``, with ``mac_tx_tready`` low for 64 cycles in the
       middle of the window
     - write-back beats in the window and during the stall
   * - ``workload_refill``
     - as ``workload``, with streams of 120 blocks, each batch starting 2
       cycles after its request and ingest busy in every cycle of the
       window
     - the figure with the units' reserve spent down by the refills

At 128 cycles a round takes about 142, so about 71 of the 96 units are in
flight and about 25 ready. Each run also prints the lost grant slots of its
window by cause. A lost grant slot is a cycle in which the transmit arbiter
has room, is not holding for a packet's second beat, and grants nothing.

.. list-table:: Causes of lost grant slots
   :header-rows: 1

   * - cause
     - case
     - limit
   * - dry
     - no slice holds a transmit offer, and no slice with a ready unit may
       offer, because the grant of its last offer is not yet captured or
       fill beats hold its block queue
     - counted
   * - yielded to write-back
     - the only slice with a transmit offer is held off by T2, or by T1
       after a write-back grant made before its first offer arrived
     - counted
   * - any other
     -
     - 0, the run fails otherwise

A dry or yielded slot in the window makes the figure miss 2.0, and such a
miss is recorded with its count and cause. A slice alone offers a two-beat
packet at most every 3 cycles, so ``mac_tx`` stays busy only while at least
two slices have ready units with their block queues free of fill beats.
When the ready units gather in one slice, slots are lost as dry.

Every rate run must find ``mac_tx`` busy in every cycle of its window, the
stall of ``workload_stall`` aside. ``workload_refill`` is also run with
replies after 110, 124 and 127 cycles, with the DMA engine starting a batch
0 or 5 cycles after its request, with ``BATCH`` and ``WATERMARK`` at 6 and 6
or 2 and 4, and with the stall. The figures are in the README.

Floorplan
---------

The outline is an L. The bounding box is 754.5 by 626.7 um, and the
north-east quarter above y = 313.5 um and east of x = 412.2 um is notched out
for the NIC's PCIe controller and DMA engine. The sizes follow from the slice
and from the spine's width.

Slice. The slice's outline is set from its synthesized netlist at 52%
utilization (standard cells, taps and SRAMs over the core), with every flop
counted at the area of the scan flop that replaces it. At N = 12 that gives a
core of 270.1 by 100.4 um and a die of 272.2 by 102.6 um
(are_slice-place-7) for the slice with separate transmit and write-back
ports. The short edge is the port edge, because every slice must touch the
spine with it and the eight slices must fit the die's height. That outline
was frozen at the RTL freeze, as a core of 270.054 by 100.440 um and a die
of 272.214 by 102.600 um, and the slice's locked limits hold its die to
27,930 um2. The floorplan keeps it and stops when the netlist does not fill
the core to 52% within half a point (flow/are_slice/outline.tcl). The slice
with one shared output port and the sent reports (commit 7e56fe8) fills it
to 52.31%, with 28,511 cells, 8,823 registers and 14,093.0 um2 of cells and
SRAMs with scan flops (``make floorplan-slice``, are_slice-route-9). Its
1,822 signal ports take 17.8 pins per um on M4 and M6.
From the port edge's south end they run: ``out_*`` and the handshakes (0 to
33.5 um), ``rx_*`` (to 66) with ``clk`` at 51.3, ``fill_*`` (to 96.5) and
the rest (to 101.5). The four block
queue SRAMs stand in a row along the south edge, the index FIFO and the two
receive buffer SRAMs follow to the east, and every SRAM's pin edge faces the
logic. The registers behind the data ports are placed with the rest of the
logic. A band 21.6 um deep along the port edge held them in the trial
layouts, but the registers then stood in a wall at its inner edge, where the
port wires and the four 512-bit buses met, and global routing overflowed
there (are_slice-route-1).

.. list-table:: Top-level regions (the present die)
   :header-rows: 1

   * - region
     - where (um)
     - contents
   * - west stack
     - x 0 to 272.2, six slices 104.64 apart (channels of 2.04)
     - slices 0 to 5, R0, port edge east
   * - spine
     - x 272.2 to 412.2, full height
     - the chains and their registers, ``F0`` to ``FS``, ``r2`` and ``r3N``,
       the arbiters and the transmit ring
   * - east stack
     - x 412.2 to 684.5, y 0.4 to 207.6
     - slices 6 and 7, MY, port edge west
   * - band
     - x 412.2 to 754.5, y 207.6 to 313.5
     - the write-back ring and ``r1``
   * - east strip
     - x 684.5 to 754.5, y 0 to 207.6
     - ``r0``, the ``mac_rx`` input registers, which the ECO's new pin site
       reaches

Pins. Ingest stands on the notch's west face (y 417 to 526) and write-back on
its south face, from the notch's inner corner (x 413 to 520).
``mac_tx`` leaves on the south edge under the spine, which is the part of the
south edge's west half that a wire can reach past the west stack. ``mac_rx``
enters on the east edge beside the east stack, AHB-Lite, resets and test pins on
the north edge over the spine, and ``clk`` at the notch's inner corner
(412.2, 314.4), the middle of the spine.

Spine width. The spine was 70 um wide in the trial layouts. Global routing of
the first routed top then found 17,988 nets that had to cross the edge of the
spine's middle (x 271 to 343, y 131 to 416) against 10,647 tracks, and 14.5%
of the die over capacity. At 140 um the same netlist left 4.0% over capacity
(chambeshi_are-route-1 and -2). The wider spine costs 70 um of die width.

Layers. A slice routes to M6 and has its VDD and VSS pins on M6. The top routes
signals on M2 to M7, over the slices too. Its grid (flow/chambeshi_are/grid.tcl,
derived in Power grid) carries power on M9 (north to south, four 1.5 um straps
every 10 um) and M8 (east to west, four 1.7 um straps every 10.8 um), and
reaches its own cells through M5 straps every 2.7 um and the M2 and M1 rails.
M7 straps are drawn over the slices only, a VDD and VSS pair at each slice's
two edges and its centre and one strap a rail every 10.8 um between them,
and join the slices' M6 pins to M8. The M7 pairs stand where sign-off feeds a
slice's current, so their pitch follows the slice's length. Over the spine,
the band and the strip, M6 and M7 carry no straps and M5 reaches M8 by stacks of at most seven cuts.

Power. The static IR-drop limit of 3% per rail is shared as 1% inside a slice
and 2% in the top's grid, because the drops add. The supply enters at C4 bumps,
each rail's bumps 50 um apart on M9, and every SRAM is taken at 3 mW.

Routing supply and demand
~~~~~~~~~~~~~~~~~~~~~~~~~

Every region of the top carries its buses at 70% of its routing supply at
most, which leaves the rest to the top's own logic and clock. The supply is
counted per um of boundary from the layers' pitches, less the tracks that the
grid's rails, straps and via pads close to long wires, half of M2 and M3 for
the pin access of the top's cells, and the router's 25% reserve
(doc/merge_plan.rst, "Routing supply", gives the table by layer). A
horizontal cut across the spine is crossed on M3, M5 and M7 at 35.0 tracks
per um, so the 140 um spine offers 4,900 tracks and a 25 um strip beside a
slice's port edge 875. A vertical boundary is crossed on M2, M4 and M6 at
25.7 per um. A slice's port pins lie on M4 and M6, and its 102.6 um edge
leads 2,637 tracks into the spine, fewer than the edge itself holds.

The M6 figure was derived on the grid before chambeshi_are-ir-2, whose M5 to
M8 stacks drew a 1.93 um M6 pad under every M8 strap and closed 37% of M6 to
long horizontal wires. The present stacks of at most seven cuts draw pads of
522 nm, so the M6 supply above is conservative.

.. list-table:: Demand against supply (doc/merge_plan.rst, "Revised top structure", counts each row of the spine)
   :header-rows: 1

   * - region and boundary
     - supply
     - wires that must cross
     - share
   * - slice port edge
     - 2,637
     - 1,822
     - 69%
   * - spine, any horizontal cut
     - 4,900
     - at most 2,890 bus wires and about 470 control wires
     - 69%
   * - 25 um strip beside a port edge, vertical
     - 875
     - about 580
     - 66%
   * - band, west boundary
     - 2,720
     - 1,694 (``r1`` to ``r2``, ``W_N`` and ``W_S`` to the ring) and 50
     - 64%
   * - east strip, top
     - 2,450
     - 597 and 10
     - 25%

Buses may use M3, M5 and M7 of the 25 um strips beside the port edges, which
the port wires cross on M4 and M6. The control wires are the 116
configuration bits, up to 264 status and pop bits, 40 handshakes, 24 valid
and early bits, 8 scan links, and the reset and run copies and stream
selects. The spine's busiest rows (y 55 to 139) carry 3,360 of the 3,430
wires that 70% allows. If global routing overflows there, the spine is
widened by 20 um, which gives every cut 5,600 tracks and those rows 60%. If it
overflows at a port edge, the 32 static configuration bits are loaded
serially, which saves 30 pins.

The global router counts 26 to 27 tracks on each 0.57 um gcell edge of the
spine for wires that cross it horizontally. That is the raw track count of
M2, M4 and M6 less the reserve, so the router does not see the grid's and the
pin access's losses, and a route without overflow does not show that a region
fits. Detailed routing therefore starts only after a check of the global
routes, which counts the routed wires on each layer of each region of the
table above against this supply, finds that every region's wires fit in it.
The buses are planned at 70% of the supply, and the check counts the top's
logic, clock and repair buffers too. Its first limit, 70% for all wires,
stopped every layout of the revision, and chambeshi_are-route-20, routed past
it as a trial with nine regions between 71% and 97%, ended detailed routing
with 42 violations besides the notch's pins.

Placement of the spine
~~~~~~~~~~~~~~~~~~~~~~

Every chain gate and group register stands in a box level with the output
pins of the slices it takes (flow/chambeshi_are/spine_regions.tcl). Slices 0
and 1 meet in a gate at slice 1's pins and slices 5 and 7 in a gate at
theirs, so one bus runs on from each pair. The RTL keeps these pairs as nets
of their own (``tx_north_pair``, ``wb_north_pair``, ``wb_south_pair``),
because synthesis otherwise folded them into the group's gate, and the
output buses of slices 5 and 7 then ran 100 um up to ``W_S``. ``A_N`` and
``W_N`` stand level with slice 2's pins, ``A_M`` and ``W_S`` with those of
slices 4 and 6.

Slices 5 and 7 send their beats from the south end of their port edges, so
the foot of the spine holds their gates right over the ``mac_tx`` strip,
``A_S`` above them, the transmit ring above ``A_S`` across the spine's whole
width, and ``A_Q`` with its input gates under the gates of slices 4 and 6.
The ring's box takes the ring's read logic too and is freed after global
placement, so that repair buffers on the ring's nets stand beside their
loads. Slices 5 and 7 cannot be mirrored to bring their output pins up to
``A_Q``: with the slice 102.6 um high, its M4 and M6 pins would then lie off
the top's tracks.

The broadcasts of ``FN``, ``FS``, ``r2`` and ``r3N`` reach each slice through
a buffer of its own, fixed in the middle 90 um of the spine level with the
pin. The buffers of one bit stand side by side where two slices share a
level (4 and 6, 5 and 7), so that the bit's net runs down the spine as one
trunk.

The clock tree's nets are routed first, on M4 to M7, and held near their
tree's length. Without that, global routing took them round the congestion
of the foot, the estimated latency at the ring rose by 530 ps at SS, and
hold repair padded the ring's inputs with 9,000 buffers. Hold repair on the
global routes keeps setup, and the hold stage on the routed layout
(``make hold-top``) takes the rest.

Register stages
~~~~~~~~~~~~~~~

A repaired 512-bit bus costs about 1.9 ps per um at SS on any layer
(chambeshi_are-place-14 and chambeshi_are-place-20 read 1.7 to 1.9). A hop
between two top registers has 888.8 ps less 27 ps of uncertainty, 50 ps of
clock to output, 25 ps of setup and 45 ps of derate, and reaches 390 um. A
hop between a top register and a slice pin has the top's 600 ps share of the
slice's boundary budget less the derate and the top register's clock to
output (into the slice) or setup (out of it), and reaches 265 um into a slice
and 278 um out of one. Each chain gate costs 25 ps, or 13 um.

.. list-table:: 512-bit register stages of the top
   :header-rows: 1

   * - stage
     - bits
     - place (um)
     - longest wire in, out (um)
     - needed for
   * - ingest input register
     - 589
     - ingest strip
     - 0, 40
     - the port's own register
   * - ``s2``
     - 556
     - ingest strip
     - 10, 40
     - the zero test, which needs both beats
   * - ``F0``
     - 556
     - (380, 470)
     - 40, 80
     - the early lead: the mark can be made no sooner than the input
       register, so three registers must follow it
   * - ``FN``
     - 556
     - (300, 470)
     - 80, 178 to the pins of slices 0 to 2, 262 to ``FS``
     - distance and the early lead
   * - ``FS``
     - 556
     - (342, 250)
     - 262, 254 to the pins of slices 3 to 7
     - distance (``FN`` to slice 5 is 431)
   * - ``r0``
     - 597
     - east strip
     - 0, 245
     - the port's own register
   * - ``r1``
     - 589
     - (650, 250)
     - 245, 345
     - the range compare, and distance (``r0`` to the spine is 493)
   * - ``r2``
     - 588
     - (340, 215)
     - 345, 253 to the pins of slices 2 to 7, 255 to ``r3N``
     - distance
   * - ``r3N``
     - 588
     - (300, 430)
     - 255, 187 to the pins of slices 0 and 1
     - distance (``r2`` to slice 0 is 442)
   * - ``A_N``, ``W_N``
     - 596, 554
     - x 302 to 337 and 347 to 382, y 315 to 348, level with slice 2's
       output pins
     - about 240 from slice 0 through 2 gates; about 230 to ``A_Q``, and
       up to 210 to the write-back ring through 1
     - distance (slice 0 to the far end of the transmit ring is 670)
   * - ``A_M``, ``W_S``
     - 596, 554
     - x 320 to 365, y 105 to 139
     - 231 from slice 3, and from slices 5 and 7 through 2 gates; 106 to
       ``A_Q``, 345 to the write-back ring
     - equal transmit latency, and distance for write-back
   * - ``A_S``
     - 596
     - x 302 to 382, y 34 to 45, over the gates of slices 5 and 7
     - about 30 from slices 5 and 7 through 1 gate, 60 to ``A_Q``
     - equal transmit latency
   * - ``A_Q``
     - 596
     - x 292 to 392, y 96 to 106, with its input gates
     - about 230 from ``A_N``, up to 50 to the ring
     - the second transmit stage
   * - transmit ring (8 entries) and skid
     - 4,768 and 596
     - the spine's width, y 45 to 96, with its read logic
     - local
     - room for every granted beat
   * - write-back ring (6 entries) and skid
     - 3,324 and 554
     - band, x 413 to 480, y 240 to 290
     - 181 to the port register through 2 gates
     - room for every granted beat
   * - transmit and write-back port registers
     - 596, 554
     - at the pins
     - local
     - the ports' own registers

The tightest hops are slices 3, 5 and 7 to ``W_S`` (257 of 278 um, slices 5
and 7 through their pair gate at their pins), ``FS`` and ``r2`` to slice 7
(254 and 253 of 265) and slice 0 to ``A_N`` (about 240 of 278, with its
gates). The offer, grant and
select wires are single bits, about 60 ps for 260 um, so an offer from the
farthest slice reaches the arbiter at about (342, 300) in about 80 ps and
leaves about 450 ps for the transmit decision and the write-back decision
that follows it. No gate box stands more than 253 um from the arbiter.

The top's flops have only a QN output, so each stage stores the polarity that
its reader wants. Every slice is the same, so a slice pin always gets the true
value, and a stage that drives slice pins (``FN``, ``FS``, ``r2``, ``r3N``)
holds the complement. Where logic stands between two stages, the logic takes
the inversion, as an AND of complements in place of an OR in ``A_Q`` and at
the write-back ring's input. From ``FN`` to ``FS`` and from ``r2`` to ``r3N``
nothing stands between them, so both hold the complement and each bit of
those hops has an inverter, 1,144 in all, which are the hops' first
repeaters. The chain gates take true values from the slice pins and do not
invert. Synthesis holds every register to its own RTL polarity, so the
equivalence check and the RTL's checks see the same registers.

Size of the top
~~~~~~~~~~~~~~~

.. list-table:: Cells of the top, buffers and ties aside
   :header-rows: 1

   * - part
     - last synthesized top (chambeshi_are-route-9)
     - estimate
   * - registers
     - 30,088
     - 21,800
   * - inverters
     - 18,608
     - at most 3,150 (1,144 on two hops, at most 2,000 at control registers)
   * - other logic
     - 15,393
     - 17,200 (chain gates 6,300, and the arbiters' rules)
   * - total
     - 64,089
     - about 42,000

Against that top, the estimate has no fill register (4,424 bits) and no
receive register with its unit-enable copy (4,776) at each slice, and no head
register in either output queue (1,148), and it adds about 2,000: ``A_M`` and ``A_Q``, the
transmit skid, the stream selects, the write-back ages and the pending offer
bits. The chain takes 5 gates a bit for transmit and 6 for write-back. The
estimate is 2.2 times the planned 19,000, mostly the 512-bit stages above,
and within sign-off's limit of 57,000. The first synthesis of the revised top
reads its cell count against it.

Power grid
----------

The supply comes down from the C4 bumps through M9, M8 and M7 to the
slices' M6 pins, and through M5, M2 and M1 to the top's own cells. Each
level is sized here against the top's share of 2% of 0.7 V, which is 14 mV
on each rail. The drop is the static one that sign-off computes at the
typical corner, so we derive it with sign-off's resistances: 0.380 ohm a
square on M6 and 0.401 on M7, M8 and M9, 8.2 ohm a cut on V6 and V7 and 6.3
on V8. The extraction rules give M6 and M7 the same values and M8 and M9
only 0.338 and 0.356 ohm a square (8.45 and 8.89 ohm/um at 40 nm), so M8 and
M9 are taken 19% and 13% pessimistically.

Currents. A slice draws 56.4 mW (are_slice-signoff-4, with its seven SRAMs
at 3 mW each), which is 80.6 mA on each rail. The top's own cells draw
91.8 mW, 131 mA, on the workload of sign-off's power check. All of it,
776 mA a rail, enters at 138 bumps a rail. Over a slice the current density
is 2.89 mA per 1000 um2, so a bump there feeds its 50 by 50 um square with
7.2 mA.

How sign-off loads a slice matters more than its total. It joins the
slice's supply terminal to three nodes on each of the ten M6 pins of a
rail, the pin's two ends and the slice's centre, and lets the current share
itself among these 30 nodes by the grid's resistance. In slice 0 about 27%
enters at the port edge, 32% at the far edge and 41% at the centre, 2 to
4 mA a node. A strap of the top that stands a few um from such a node puts
that whole current through a short piece of 0.288 um M6 at 1.32 ohm/um,
which is where about half of the earlier grids' drop was lost.

Grid. M9 runs north to south with four straps every 10 um, VDD, VDD, VSS,
VSS, each 1.5 um wide with 1 um between them. The first VDD strap of every
fifth pitch carries the bumps, so their columns stay where they were. M8
runs east to west with four straps every 10.8 um, VSS, VDD, VSS, VDD,
1.7 um wide with 1 um between them. The deck's 1 um spacing for straps
1 um and wider (M8.S.8) limits each rail to 30% of M9 and 31.5% of M8,
which gives 1.34 and 1.27 ohm a square for each rail's mesh. Over each
slice, M7 has a VDD and a VSS strap, 0.544 um wide and 0.096 um apart, at
the slice's two edges and straddling its centre, so that every feed node
lies under a via array of its own rail or 0.9 um from one at most. Between
them M7 keeps one strap a rail every 10.8 um. The last 15 um before the
port edge, where the port wires turn, hold only the pair at the edge. The
last 21.6 um hold 2.3 um of M7 strap, against 2.2 um in four straps spread
over them in the grid before.

.. list-table:: Static drop on VDD from a bump to slice 0's port edge
   :header-rows: 1

   * - segment
     - geometry
     - resistance
     - current
     - drop
   * - bumps, M9 and M8
     - a 16 um pad on a 1.5 um strap, bumps 50 um apart
     - 1.3 ohm a square each rail
     - 7.2 mA a bump
     - 2.2 mV, up to 5 mV at the die's edge
   * - V8 at an M9 and M8 crossing
     - 195 cuts
     - 0.032 ohm
     - a few mA
     - under 0.1 mV
   * - V7 at an M8 and M7 crossing
     - 154 cuts
     - 0.053 ohm
     - 2.4 mA
     - 0.1 mV
   * - M7 from M8 to the pin
     - 0.63 um of 0.544 um strap, 0.93 um at worst
     - 0.47 ohm, 0.68 at worst
     - 1.9 mA
     - 0.9 mV, 1.6 mV at worst
   * - V6 on the M6 pin
     - 28 cuts
     - 0.29 ohm
     - 2.4 mA
     - 0.7 mV
   * - M6 pin to its end node
     - 0.9 um of 0.288 um pin (0 for the outer rail)
     - 1.18 ohm
     - 2.6 mA
     - 3.0 mV
   * - total
     -
     -
     -
     - 7.0 mV, 10.5 mV with the edge and the worst M7, against 14 mV

The mesh row takes the bump's current spread over a square of the mesh. At
the north edge the last VDD bump row stands 51.7 um from the die's edge,
and a strip fed from one side would drop 5 mV under an even load. Sign-off
reads 3.6 mV at the cells beside slice 0's north-east corner, because the
slice's shared terminal draws less from its poorly fed pins (0.96 mA at the
northernmost pin's port end against 2.6 mA in the middle). The M7 row
depends on where the slice's pins fall between the M8 straps of their
rail, since the slices stand 104.64 um apart on a 10.8 um mesh. Every pin
lies within 1.85 um of one of them, so the worst case is 0.93 um of M7 fed
from both sides. The last row is the largest. At the port edge of slices 0
to 5 VDD is the inner strap of the pair, and in slices 6 and 7 VSS is.

Sign-off reads 7.61 mV (1.09%) on VDD at slice 0 and 7.89 mV (1.13%) on VSS
at a clock buffer of the spine's south edge, where the VSS bumps stand 50 um
from the die's edge (chambeshi_are-ir-2, on the placement of a routed top).
The grid before it read 24.3 mV and 23.0 mV (3.47% and 3.29%,
chambeshi_are-signoff-10). Slice 0's pins then met the top's M7 up to
10.3 um from their feed nodes, and those few um of M6 held about half of the
drop. Now the mesh and the top's own cells set the worst nodes, and the
slice's M6 pins keep 3 mV of the 14.

Via arrays. Each array of the grid is drawn at the cut pitch that the
rules allow. V6 and V7 cuts are 32 nm square at a pitch of 78 nm, so
46 nm apart against 45 nm (V6.S.1-2-3, V7.S.1-2-3). On a slice's pin an
array of four rows and seven columns fills the pin's 0.288 um height with
11 nm of M6 above and below (V6.M6.EN.1) and leaves 22 nm of M7 on either
side (V6.M7.EN.2, V7.M7.EN.1). M5 reaches M8 in the spine by stacks of at
most seven cuts in a column, so the M6 piece of a stack is 522 nm tall
against the 640 nm that M6.W.2 allows, and V7 rows never stand outside the
M7 piece that the V6 rows leave. V8 cuts are 40 nm at a pitch of 114 nm,
74 nm apart against 57 nm (V8.S.1), with 32 nm of M8 above and below
(V8.M8.EN.1).

Clocking
--------

The core clock enters at the notch's inner corner (412.2, 314.4 um), the
middle of the spine, so the top and bottom slices are equally far from it.
Two buffers beside the pin share it out. The first drives the trunk to a tap
buffer beside each slice's ``clk`` pin, in the middle of its port edge, and
the tree builder balances that trunk over the eight taps alone. The second
drives a tree of its own to the top's registers that face no slice or stand
far from the one they face, such as the ``mac_rx`` input registers in the east
strip. Each tap drives its slice's pin and one branch buffer, whose tree
reaches the roots of that slice's boundary registers, so a boundary path
shares its clock up to the tap.

A root is a clock gate, or a buffer for the ungated registers of one 80 um
square that face the same slice. A top register faces a slice when a data pin
of that slice reaches it, or it reaches the pin, through logic alone. A root
hangs from the branch of the slice that most of its registers face, if its
centre lies within 100 um of that slice's tap. The branch is balanced to its
farthest root, and with roots up to 150 um away some large clock gates got
their clock up to 60 ps after the target before any delay line. Any other root
hangs from the top's own tree.

Trunk depth
~~~~~~~~~~~

The farthest taps are those of the stack's end slices, at (273.6, 574.8) and
(273.7, 51.6) um: 140 um across the spine and 263 um along it, 403 um from the
pin. The trunk's wire is estimated on M5 (19.3 ohm and 0.172 fF a micron), and
its buffers are the slice tree's RVT cells.

.. list-table:: Stage delay at SS, each buffer driving the next over the wire
   :header-rows: 1

   * - buffer
     - 50 um
     - 100 um
     - 150 um
     - 100 um at FF
   * - BUFx12f
     - 36 ps
     - 59 ps
     - 87 ps
     - 38 ps
   * - BUFx24
     - 43 ps
     - 66 ps
     - 97 ps
     - 45 ps

A stage of about 100 um costs least, 0.6 ps a micron, so the 403 um take four
stages and about 240 ps. With the root at the pin and the tap that drives the
slice's pin, the clock reaches every slice's pin about 300 ps after ``clk`` at
SS. The slice's own tree adds 305 to 348 ps at SS and 164 to 199 ps at FF (the
shortest and longest clock tree path of its timing views), so the top's tree
can be about 600 ps deep at SS. Each 100 ps of depth costs every path that
starts or ends at a port 10 ps at 5% derate, because its budget counts from a
register's late arrival and the capturing register's early one.

The earlier trunk was balanced over 72 taps, 64 of them for roots out of a
slice tap's reach, of which the farthest stood in the east strip, 522 um from
the pin. It reached the slices' pins at 497 to 506 ps at SS. With the far roots
on their own tree, the trunk of chambeshi_are-cts-1 reaches them at 391 ps:
the port's driver and the root take 63 ps, and the tree builder used seven
levels where the estimate has four or five.

Balancing target
~~~~~~~~~~~~~~~~

The slice's port registers, those that a data pin reaches or that reach one,
are among its earliest registers. In its final layout (are_slice after its
threshold ECO, sign-off's extraction, no slew at ``clk``) they are clocked
314.5 to 334.7 ps after its ``clk`` pin at SS and 170.3 to 184.4 ps at FF,
while its other registers reach 341.6 ps and 188.7 ps and its SRAMs 350.4 ps
and 202.7 ps. The top's boundary registers therefore
aim at the middle of the port registers' window, not at the mean of the
slice's tree. The boundary skew is then half the window's width (10 ps at SS,
7 ps at FF) plus what the top's own tree and lines leave, against a budget of
25 ps.

After the tree is built, each root gets a delay line ahead of it, so that its
registers see the clock at the target: the pin arrival of the slice that it
faces plus the middle of the port registers' window, and for a root on the
top's own tree the mean of that over the eight slices. The window is read
from the slice's final layout and extraction every time the tree is built, in
a session for each corner, at the slew that the tree gives the slices' pins.
A line mixes two buffers that scale differently from SS to FF, so that it can
meet both corners. The line's RVT buffer adds about twice as much delay at SS
as at FF, its SLVT buffer about 1.6 times, and the slice's tree 1.8 times. The
``hclk`` tree gets a line at its root, so that in shift mode, where the
tester drives both clocks, its registers meet the ``clk`` registers. The skew
across the hierarchy must stay within 100 ps in flat timing.

Inside the slice, each SRAM's clock pin sits behind a buffer of its own, placed
at the pin before the tree is built. The buffer's input is a sink of the
register tree like any flop, so the SRAMs are clocked one buffer after the
registers instead of on a separate macro tree.

Paths across the slice boundary are short, because the top's boundary
registers stand a few um from the slice's port registers. At the fast corner
such a path has about 60 ps of data delay and needs about 23 ps of hold plus
the skew. With 100 ps of skew, each of about 9,600 boundary bits would need two
hold cells. The boundary therefore gets a skew budget of 25 ps at SS and FF,
between the spine's boundary registers and the slice's port registers, both fed
from the same trunk tap.

The ECO revision keeps this tree while the ``mac_tx`` budgets grow from 355 to
460 ps and the ``mac_rx`` budgets to 445 ps, so each of those paths must have
105 ps (``mac_tx``) or 90 ps (``mac_rx``) of setup slack at SS in the base
layout. The margins measured on the trial tree and on the routed base are in
chambeshi_are-cts-1.

Scan
----

Each slice has 8 chains. The RTL already joins ``scan_in[k]`` to slice 0,
each slice's ``scan_out[k]`` to the next slice, and the last slice to
``scan_out[k]``. Chain k of the top runs through chain k of every slice in
spine order (slices 0 to 5 down the west stack, then 6 and 7) and then
through the top's own flops to ``scan_out[k]``. The top's flops come last, so
that every slice input stays wired as in the RTL and the layout rewires only
the ``scan_out`` ports, which sign-off's comparison with the RTL leaves out.
They are stitched after the first global placement: each chain takes its
share of the ``clk`` flops, which are every eighth flop of a snake over the
die from beside slice 7 up to the north edge, then a lockup latch (DLLx1,
open while ``clk`` is low), then its share of the ``hclk`` flops. The
``shift`` constraints time ``hclk`` and ``clk`` as one tester clock, so the
hop is checked. A synchronizer's second stage follows
its first stage in the chain, so that the first stage feeds nothing else and
no chain ends on it. The kit's scan flop has only an inverted output and no
asynchronous reset, so the reset synchronizers' flops stay out of the chains.
