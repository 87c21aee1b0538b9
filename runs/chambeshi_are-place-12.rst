chambeshi_are-place-12: merge group registers in boxes
======================================================

The RTL is that of chambeshi_are-place-11. The four group registers of the
transmit and write-back merges now stand in boxes of 44 by 20 um on the
middle of the spine, level with their slices: transmit north at y = 455 to
475 um, write-back north at 395 to 415, write-back south at 185 to 205 and
transmit south at 125 to 145. Unlike the strips of chambeshi_are-place-8 the
boxes leave 12 um of spine on either side for wires and buffers, and the
electrical repair stayed at its usual size.

The boxes held. The group registers now stand within 180 um of their
slices, the group-to-ring paths came to -89.0 ps from -207.7 ps, and the
total negative slack is the lowest of these runs. The slice-to-group paths
improved only from -757.2 to -661.6 ps, and now lead the list::

    slack_ps  depth  span_um  startpoint                          endpoint
    -670.6    15     146      g_slice[5].u_slice/tx_unit[3]       u_tx_merge.south_beat[587]/D
    -661.6    20     173      g_slice[0].u_slice/tx_unit[0]       u_tx_merge.north_beat[591]/D
    -586.8    ..     ..       u_ingest.in_unit[*]                 u_ingest.s2_outstanding/D
    -456.5    ..     ..       u_receive.r1_data[*]                u_receive.g_spine[*].group_data[*]/D
    -406.2    ..     ..       u_tx_queue.read_select[*]           u_tx_queue.head_data[*]/D

The slice-to-group paths span under 180 um, but the aggregator adder in
them sits out by the static base registers, which the placer put far from
both ends: 650 ps of the path are buffers. The other paths are local logic
whose registers the placer spread: the look-up of a unit's outstanding
batch at ingest, the receive unit stage, the ring's read side, the event
counters' high increment (-253.2 ps) and the write-back room (-231.3 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-11
     - chambeshi_are-place-12
   * - WNS, TNS (ps)
     - -757.2, -158,441.7
     - -670.6, -115,006.0
   * - worst hold, ideal clocks (ps)
     - 19.8
     - 20.0
   * - placed cells (buffers and inverters)
     - 114,133 (69,450)
     - 106,644 (62,143)
   * - cells, taps and slices (um2)
     - 241,928 (56%)
     - 241,304 (56%)

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
