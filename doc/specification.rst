Chambeshi-ARE specification
===========================

Chambeshi-ARE is the NIC side of a streaming sparse all-reduce. The DMA engine
brings gradient blocks from the host, the engine drops the all-zero ones, and
128 coordination units each run one stream against one switch aggregator. In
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

Retransmission. A unit starts its timer when a request's first beat leaves the
slice. If no accepted reply arrives within ``RETRY_TIMEOUT`` cycles it sends
the same request again, with the same sequence, re-reading the block from its
queue slot. After ``RETRY_LIMIT`` retransmissions without a reply it sets its
error bit and stops. Because the sequence changes only on an accepted reply, a
second answer to a retransmitted round (from the switch's shadow copy) carries
an old sequence and is dropped.

A reply that is accepted while a retransmission of the same round is still
waiting to leave does not cancel it. The retransmission leaves, and its answer
is dropped as a duplicate.
