Chambeshi-ARE interface
=======================

This page gives what is seen at the ports of the engine (``chambeshi_are``)
and of its hardened slice (``are_slice``), and the registers. It is the
reference for the testbench and the reference model. Widths are given for the
built size, ``UNITS_PER_SLICE`` = 12 (N), so the engine has 8N = 96 units
and each unit has B = 128 / N = 10 block slots.
The protocol itself is described in the specification (doc/specification.rst).

Conventions
-----------

A signal is "high in cycle t" when the register that drives it was loaded at
rising edge t. All data streams are AXI4-Stream. A transfer happens on a rising
edge of ``clk`` at which ``tvalid`` and ``tready`` are both high.

A block is 32 elements of 32 bits (two's complement fixed point) and always
travels as two 512-bit beats. Beat 0 carries elements 0 to 15 and beat 1
elements 16 to 31. Element e of a beat sits in bits ``[32e+31:32e]``.
An index is 24 bits. The all-ones index (``24'hFFFFFF``) means "none left".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.125 GHz (888.8 ps)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion; released synchronously inside
   * - ``hclk``
     - in
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - AHB-Lite reset, active low, asynchronous assertion; released synchronously inside
   * - ``scan_en``
     - in
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1 in scan modes: clock gates open, reset synchronizers bypassed
   * - ``scan_in[7:0]``
     - in
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - scan chain outputs (0 in the RTL; the chains are stitched in the layout)

Each reset must stay low for at least three rising edges of its own clock.
``ingest_tready``, ``mac_rx_tready``, ``ingest_req_valid``, ``mac_tx_tvalid``
and ``writeback_tvalid`` are low from the third rising edge of ``clk`` after
``rst_n`` falls until ``rst_n`` has risen again, and for at most 16 cycles after
that while the reset is released inside. A packet that a core reset cuts on
``mac_tx`` or ``writeback`` is not finished. While ``hresetn`` is low the
master must drive IDLE, as AHB-Lite requires, and ``ahb_hreadyout`` is high
from the second rising edge of ``hclk`` after the fall.

DMA ingest
----------

Blocks arrive in batches. A batch answers one request on the batch request
channel, carries blocks of that request's unit only, in increasing index order,
and ends with ``ingest_tlast`` on its last beat. It carries at least one block
and at most the requested count. The last block of a unit's stream has the
final flag. The DMA engine never sends a batch that was not requested.
A unit has at most one batch outstanding. The engine polls the units in the
order s * N + k, stepping the slice s from 0 to 7 before k advances, and asks
for a batch for a polled unit when the conditions in the specification hold.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``ingest_tdata``
     - in
     - 512
     - block beat
   * - ``ingest_tvalid``
     - in
     - 1
     -
   * - ``ingest_tready``
     - out
     - 1
     - high except in core reset; the engine never stalls ingest
   * - ``ingest_tlast``
     - in
     - 1
     - last beat of a batch
   * - ``ingest_tuser``
     - in
     - 42
     - ``[7:0]`` unit, ``[31:8]`` block index, ``[39:32]`` scale,
       ``[40]`` first beat of a block, ``[41]`` final block of the unit's stream;
       the same on both beats of a block
   * - ``ingest_req_valid``
     - out
     - 1
     - batch request; held with ``ingest_req_unit`` and ``ingest_req_blocks``
       until taken while the engine runs; a stop withdraws a request not yet
       taken
   * - ``ingest_req_ready``
     - in
     - 1
     - request taken when valid and ready are high
   * - ``ingest_req_unit``
     - out
     - 8
     - unit whose queue is to be filled
   * - ``ingest_req_blocks``
     - out
     - 4
     - most blocks the batch may carry (the configured batch size)

DMA write-back
--------------

Each summed block returned by the switch is written back as one two-beat
packet, ``writeback_tlast`` on beat 1. Results of one unit leave in round
order; results of different units interleave freely at packet boundaries.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``writeback_tdata``
     - out
     - 512
     - summed block beat
   * - ``writeback_tvalid``
     - out
     - 1
     -
   * - ``writeback_tready``
     - in
     - 1
     - may be held low for any time
   * - ``writeback_tlast``
     - out
     - 1
     - beat 1 of the block
   * - ``writeback_tuser``
     - out
     - 40
     - ``[7:0]`` unit, ``[31:8]`` block index, ``[39:32]`` scale (from the reply)

MAC TX
------

A request is a packet of two beats (kind block) or one beat (kind empty).
The header is in ``mac_tx_tuser`` and is the same on every beat of a packet.
An empty request carries zero data.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``mac_tx_tdata``
     - out
     - 512
     -
   * - ``mac_tx_tvalid``
     - out
     - 1
     -
   * - ``mac_tx_tready``
     - in
     - 1
     - may be held low for any time
   * - ``mac_tx_tlast``
     - out
     - 1
     - last beat of the request
   * - ``mac_tx_tuser``
     - out
     - 98
     - ``[0]`` first beat, ``[1]`` kind (1 block, 0 empty), ``[17:2]``
       aggregator id, ``[41:18]`` round index, ``[65:42]`` next index,
       ``[73:66]`` scale, ``[81:74]`` round sequence, ``[97:82]`` worker id

MAC RX
------

A reply is a packet of two beats (kind sum) or one beat (kind empty), with
the header in ``mac_rx_tuser`` on every beat. Beats of one reply may have idle
cycles between them. ``mac_rx_tready`` is high except in core reset, so the
MAC can never be stalled.

The engine checks a reply only against its unit's outstanding request and
relies on the switch for the rest. The switch must add a worker's request into
a round at most once, answer a request of its last closed round from its shadow
copy and drop older ones, answer with kind sum every round in which a block was
sent, and return a global next index larger than the round's index. A unit
frees its block on an accepted reply of either kind, and takes the global next
index as its next round's index.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``mac_rx_tdata``
     - in
     - 512
     - summed block beat
   * - ``mac_rx_tvalid``
     - in
     - 1
     -
   * - ``mac_rx_tready``
     - out
     - 1
     - high except in core reset
   * - ``mac_rx_tlast``
     - in
     - 1
     - last beat of the reply
   * - ``mac_rx_tuser``
     - in
     - 82
     - ``[0]`` first beat, ``[1]`` kind (1 sum, 0 empty), ``[17:2]``
       aggregator id, ``[41:18]`` round index, ``[65:42]`` global next index,
       ``[73:66]`` scale, ``[81:74]`` round sequence

AHB-Lite
--------

A 32-bit AHB-Lite slave on ``hclk``. Only word transfers (``ahb_hsize`` = 2)
are supported, ``ahb_hburst`` and ``ahb_hprot`` are ignored, and the slave
decodes ``ahb_haddr[11:2]``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
   * - ``ahb_hsel``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 32
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_hsize``
     - in
     - 3
   * - ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hready``
     - in
     - 1
   * - ``ahb_hreadyout``
     - out
     - 1
   * - ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32

Registers
---------

Every register is 32 bits wide at a word address. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CAPABILITY``
     - RO
     - 0x0820_0A0C
     - ``[7:0]`` units per slice (N), ``[15:8]`` blocks per unit (128 / N),
       ``[23:16]`` result slots per slice (32), ``[31:24]`` slices (8)
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - ``[0]`` enable. Writing 1 while the engine is stopped starts a job.
       Writing 1 while the engine runs changes nothing. Writing 0 stops it.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x2
     - ``[0]`` running, ``[1]`` idle (the engine is stopped and every unit
       emptied; 0 while running),
       ``[2]`` done (running, and every enabled unit has finished its stream;
       a unit stopped at its retry limit has not finished),
       ``[3]`` error (some unit stopped at its retry limit; cleared when the
       engine stops),
       ``[8]`` core reset seen (set at the first rising edge of ``hclk`` after
       ``rst_n`` falls; sticky, write 1 to clear)
   * - 0x010
     - ``WORKER_ID``
     - RW, cfg
     - 0
     - ``[15:0]`` worker id, sent in every request
   * - 0x014
     - ``AGG_BASE``
     - RW, cfg
     - 0
     - ``[15:0]`` aggregator id of unit 0; unit u uses ``AGG_BASE`` + u,
       modulo 2^16
   * - 0x018
     - ``RETRY_TIMEOUT``
     - RW, cfg
     - 1024
     - ``[15:0]`` retry time-out in cycles of ``clk``; when nothing else
       competes, a retransmission's first beat is taken on ``mac_tx``
       ``RETRY_TIMEOUT`` + 14 cycles after the first beat of the copy before
       it; 0 acts as 1
   * - 0x01C
     - ``RETRY_LIMIT``
     - RW, cfg
     - 7
     - ``[3:0]`` retransmissions allowed per round
   * - 0x020
     - ``BATCH``
     - RW, cfg
     - 4
     - ``[3:0]`` blocks per batch request, 1 to 128 / N - 1
   * - 0x024
     - ``WATERMARK``
     - RW, cfg
     - 4
     - ``[3:0]`` a unit is refilled when it holds fewer blocks than this,
       2 to 128 / N
   * - 0x040 + 4w
     - ``UNIT_ENABLE[w]``
     - RW, cfg
     - all built units
     - bit b enables unit 32w + b, for w from 0 to 7; bits of units that are not
       built read 0
   * - 0x080 + 4w
     - ``DONE[w]``
     - RO
     - 0
     - bit b: unit 32w + b has finished its stream
   * - 0x0A0 + 4w
     - ``ERROR[w]``
     - RO
     - 0
     - bit b: unit 32w + b stopped at its retry limit
   * - 0x0C0
     - ``DROPPED``
     - RO
     - 0
     - replies dropped, counted on their first beat
   * - 0x0C4
     - ``ZERO_BLOCKS``
     - RO
     - 0
     - all-zero blocks dropped by the zero-detect scan
   * - 0x0C8
     - ``RETRANSMITS``
     - RO
     - 0
     - requests sent again after a time-out

The registers marked cfg are configuration. A write to one of them is accepted
only while ``STATUS.running`` is 0 and ``STATUS.idle`` is 1; otherwise it gets
an ERROR response and the register keeps its value. A write of ``BATCH`` or
``WATERMARK`` outside its range gets an ERROR response too. A write to a
read-only register gets an ERROR response. A read of an unmapped address gives 0,
and a write to one is ignored, both with an OKAY response. Bits of a field beyond
its width are ignored on writes and read 0. Every transfer gets at least one
wait state. ``DROPPED`` counts every reply that arrives while the engine runs
and is not accepted: an aggregator id outside the engine, a disabled unit, or a
reply that does not match its unit's outstanding request. The counters wrap,
and are cleared when a job starts and by a core reset, but not by an AHB reset.
``DONE`` and ``ERROR`` are cleared when the engine stops.

``STATUS``, ``DONE``, ``ERROR`` and the counters are kept in the core clock
domain. A read of one of them is answered with wait states until the value has
been fetched across the clock domains, which takes at most 12 cycles of
``hclk``. The value read is the one sampled when the core answered. A write
to ``CONTROL`` also waits until the core has taken the command. A write to
``CONTROL`` while the core is in reset gets OKAY and starts nothing.

Starting and stopping
---------------------

A write of 1 to ``CONTROL.enable`` while the engine is stopped copies the
configuration into the core and starts a job: every enabled unit starts a new
stream at index 0 with round sequence 0, every queue is empty, and the refill
scheduler has the full depth of credits for each unit. ``STATUS.running`` reads 1
from then on.

The first request leaves on ``mac_tx`` only once the scheduler's first polls
have filled every enabled unit, that is when no enabled unit has a batch
outstanding or is still eligible for one, unless it has seen its final block
(doc/specification.rst, "Refill scheduler"). With all 96 units enabled at
the reset values and a DMA engine that answers at once, that is about 770
cycles after the start.

A write of 0, a core reset and an AHB reset each stop the engine. After a write
of 0 or an AHB reset, no new request or result is offered, and every request
and result that a slice had offered still leaves on ``mac_tx`` or
``writeback``, whole. A core reset cuts them instead (Clocks and resets).
Every unit then drops its round, its queued blocks and its other results, and
the credits are restored.
Ingest beats and replies that arrive while the engine is stopped are accepted
and discarded. ``STATUS.idle`` reads 1 once this is done. The host must start
the next job only once ``STATUS.idle`` reads 1, after the DMA engine has
delivered or dropped every batch of the last one, after aborting the job on
the switch, and after every reply of the last job has left the network.
Until ``STATUS.idle`` reads 1, results that the last job offered may still
wait for ``writeback``, and after a start they would leave inside the new job.
Every unit starts again at index 0 with sequence 0, so such a result would
carry unit and index values that the new job uses again, and an old reply
could otherwise be accepted.

A unit that has finished its stream, or has stopped at its retry limit, stays
in that state until the engine is stopped. ``STATUS.done`` is 1 once every
enabled unit has finished.

Reset of one domain alone
-------------------------

A core reset (``rst_n``) alone stops the engine as above and sets
``STATUS.core_reset``. The AHB registers keep their values. The host must write
``CONTROL.enable`` with 1 again to start a new job, which reloads the
configuration.

An AHB reset (``hresetn``) alone returns every register to its reset value and
stops the engine. While ``hresetn`` is low, the core takes no configuration.
The core's own copy of the configuration is not cleared by the AHB reset.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - where
     - requests that meet
     - outcome
   * - block queue port (slice)
     - fill write and transmit read
     - the fill write goes first; a read is issued only in a cycle with no fill
   * - index FIFO port (slice)
     - fill write and a unit's index read
     - the fill write goes first
   * - receive buffer port (slice)
     - reply write and write-back read
     - the reply write goes first
   * - ``mac_tx``
     - requests of several slices
     - round robin over the slices at packet boundaries; the order between
       slices is free, and each unit's requests leave in its own order
   * - ``writeback``
     - results of several slices
     - round robin over the slices; each unit's results leave in round order
   * - a slice's output port
     - a transmit and a write-back grant
     - the top's rules T1 and W1 keep their beats apart; T2 and W2 decide
       which goes first (specification, "Output ports and arbitration")
   * - ``CONTROL`` write
     - a stop while slices hold offers or a packet is on a port
     - every offered packet is sent whole first
   * - ``STATUS.core_reset``
     - a write of 1 in the same ``hclk`` cycle as a new core reset is seen
     - the bit stays set
   * - a read of ``STATUS``, ``DONE``, ``ERROR`` or a counter
     - a core reset, seen on ``hclk`` while the read waits for the core
     - a word whose acknowledge has crossed is returned as the core answered
       it; otherwise the read is answered at once as in a core reset (0, and
       ``STATUS.core_reset`` in bit 8)
   * - counters
     - a read and an increment in the same cycle
     - the read gives the value before the increment
   * - a cfg register
     - a write while running
     - ERROR response, no change
   * - ingest, ``mac_rx``
     - a beat in the first cycle after a core reset ends
     - accepted and discarded

Slice ports
-----------

The slice ``are_slice`` is hardened and placed eight times. Its outline is
frozen at 272.214 by 102.600 um, and its ports lie on the 102.600 um edge
that faces the spine. Unit fields on the slice are local (0 to N - 1); the top adds
``N * slice`` to make the engine's unit number, and ``AGG_BASE`` to make the
aggregator id. The slice has no parameter other than ``UNITS_PER_SLICE``, so
all eight copies are the same.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``, ``rst``
     - in
     - 1
     - core clock; synchronous reset, active high, from the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - as at the top
   * - ``cfg_run``
     - in
     - 1
     - engine running; a rising edge arms every enabled unit, a falling edge
       stops and empties them once every offer made has been sent
   * - ``cfg_unit_enable``
     - in
     - N
     - enabled units
   * - ``cfg_retry_timeout``, ``cfg_retry_limit``
     - in
     - 16, 4
     - as in the registers; static while ``cfg_run`` is 1
   * - ``fill_early``
     - in
     - 1
     - high in cycle t for every ingest beat of one of the slice's units
       that would be on ``fill_valid`` in cycle t + 2, while the engine runs;
       the beat may not come (Fill, below)
   * - ``fill_valid``, ``fill_first``, ``fill_marker``, ``fill_final``
     - in
     - 1 each
     - one fill beat; first beat of a block; a marker alone (an all-zero final
       block, one beat, no data); the block is its unit's last
   * - ``fill_unit``, ``fill_index``, ``fill_scale``, ``fill_data``
     - in
     - 5, 24, 8, 512
     - header on both beats, and the beat's data
   * - ``rx_valid``, ``rx_first``, ``rx_last``, ``rx_kind``
     - in
     - 1 each
     - one reply beat; first and last beat; kind (1 sum, 0 empty)
   * - ``rx_unit``, ``rx_index``, ``rx_gnext``, ``rx_scale``, ``rx_seq``, ``rx_data``
     - in
     - 5, 24, 24, 8, 8, 512
     - header on every beat, and the beat's data
   * - ``tx_offer``, ``tx_offer_single``
     - out
     - 1, 1
     - one-cycle pulse: a request is staged in time for the earliest grant;
       it is one beat long
   * - ``tx_grant``
     - in
     - 1
     - one-cycle pulse granting the transmit offer
   * - ``tx_sent``, ``tx_sent_unit``
     - in
     - 1, 5
     - one-cycle pulse: the first beat of a request of the unit (within the
       slice) has been taken on ``mac_tx``; it starts the unit's retry timer
   * - ``wb_offer``
     - out
     - 1
     - one-cycle pulse: a result is staged in time for the earliest grant
   * - ``wb_grant``
     - in
     - 1
     - one-cycle pulse granting the write-back offer
   * - ``out_valid``, ``out_writeback``
     - out
     - 1, 1
     - register: a beat is on the port; it is a write-back beat (1) or a
       transmit beat (0)
   * - ``out_first``, ``out_last``
     - out
     - 1, 1
     - register: first and last beat of a packet
   * - ``out_kind``
     - out
     - 1
     - register: transmit: kind (1 block, 0 empty); write-back: 0
   * - ``out_unit``, ``out_index``, ``out_scale``
     - out
     - 5, 24, 8
     - one gate after the launch registers: unit within the slice, round
       index or block index, scale; the same on both beats of a packet
   * - ``out_next``, ``out_seq``
     - out
     - 24, 8
     - one gate after the launch registers: transmit: next index and round
       sequence; write-back: 0
   * - ``out_data``
     - out
     - 512
     - one gate after the launch registers: the beat's data (0 for an empty
       request)
   * - ``pop_valid``, ``pop_unit``
     - out
     - 1, 5
     - one block slot of the unit has been freed (one a cycle at most)
   * - ``status_done``, ``status_error``
     - out
     - N, N
     - unit finished; unit stopped at its retry limit (cleared when stopped)
   * - ``status_idle``
     - out
     - 1
     - every unit stopped and emptied, no offer held and no beat still to
       send
   * - ``status_drop``, ``status_retry``
     - out
     - 1, 1
     - one-cycle pulses: a reply dropped (on its first beat); a retransmission

Requests and results leave through the one output port ``out_*`` (586 bits),
so the slice has 1,822 signal ports. Every output of the slice comes from a
register, and every input goes first into a register, except ``scan_in``,
``scan_out``, ``clk`` and ``rst``, and except ``out_unit``, ``out_index``,
``out_next``, ``out_scale``, ``out_seq`` and ``out_data``. Each bit of those
is one AND-OR gate of the transmit and the write-back launch register, under
the slice's stream selects, which load at the edge that launches the beat.
A field that a stream does not use is 0.

Offer and grant. A slice holds at most one transmit offer and one write-back
offer. It makes its next offer of a stream only after it has captured the
grant of the last, so a slice's transmit offers are at least 3 cycles apart.
The top grants an offer made in cycle t in cycle t + 1 at the earliest, and
the slice has the packet staged by then. If ``tx_grant`` or ``wb_grant`` is high in
cycle g, the packet's first beat is on ``out_*`` in cycle g + 2 and, for a
two-beat packet, its second in g + 3. Every grant is honoured. The port carries
one beat a cycle, and the top never grants two packets whose beats would meet
on it (rules T1 and W1 of the specification). The slice asserts that no grant
arrives for a port cycle already taken. The top grants only as many packets as
it has room for behind ``mac_tx`` and ``writeback``.

Stop. When ``cfg_run`` falls the slice makes no new offer, keeps every offer it
holds, and sends every packet that is granted. The top goes on granting every
offer it holds. The slice reports ``status_idle`` only once it holds no offer
and has no beat left to send.

Stream selects. The top keeps, for each slice and stream, a select register
loaded two cycles after a grant, and shows them as two 8-bit signals of
``chambeshi_are`` (not ports), ``tx_select`` and ``wb_select``. Bit s is set in
each cycle in which the top expects slice s's port to carry a transmit or a
write-back beat, so it must agree with that slice's ``out_valid`` and
``out_writeback`` in the same cycle.

Replies. The top passes on every reply for one of the slice's units while the
engine runs, whether that unit is enabled or not. The slice drops a reply that
does not match its unit's outstanding request, which includes every reply for
a disabled unit, and pulses ``status_drop`` once on its first beat.

Fill. A block is two fill beats, ``fill_first`` on beat 0. The slice writes its
beats into the unit's next block slot, and an index word (index and scale) into
the unit's index FIFO. A block with ``fill_final`` also gets a marker word (the
all-ones index) after it. A ``fill_marker`` beat writes only a marker word; the top drives
``fill_first`` and ``fill_final`` low with it.
The top sends a fill only for a unit that has room, so the slice never refuses
one. The two beats of a block come in consecutive cycles, so beats of two
blocks never interleave. Every fill beat is marked by ``fill_early`` two cycles
ahead, but a mark may have no beat behind it, because the mark is made before
the zero-detect scan. An all-zero block that the scan drops leaves two marks
and no beat, or one marker beat if it was its unit's final block, and a beat
for a unit with no batch outstanding leaves a mark alone. The slice treats
every mark as a fill beat when it plans its block queue reads.
