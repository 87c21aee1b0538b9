chambeshi_are-place-13: aggregator bases beside their group registers
=====================================================================

Against chambeshi_are-place-12, each slice's static aggregator base and its
high bits plus one now live in the slice's transmit generate block, and the
boxes of the transmit group registers take the bases of their slices too,
so that the small adder in front of a group register stays between the
slice and the box. The event counters work out the high bits plus one in
two steps of ten bits, two cycles behind the count, which the next carry,
at least 250 cycles away, never sees.

The slice-to-group paths left the list (-661.6 ps before), the counters
too (-253.2 ps), and the total negative slack halved. The worst paths are
now the refill scheduler's, which the placer spread across 700 um between
the ingest pins and the slices::

    slack_ps  depth  span_um  startpoint                          endpoint
    -647.5    13     2        u_scheduler.credit[20][1]           u_scheduler.credit[20][2]/D
    -642.5    14     695      ingest_req_ready                    u_scheduler.outstanding[19]/D
    -494.8    ..     ..       u_scheduler.final_seen[*]           u_scheduler.final_seen[*]/D
    -342.8    ..     ..       u_tx_queue.read_select[*]           u_tx_queue.head_data[*]/D
    -302.0    ..     ..       rst_n                               u_reset.core_reset/D

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-12
     - chambeshi_are-place-13
   * - WNS, TNS (ps)
     - -670.6, -115,006.0
     - -647.5, -64,990.5
   * - worst hold, ideal clocks (ps)
     - 20.0
     - 19.9
   * - synthesized top cells (buffers and inverters)
     - 64,124 (19,894)
     - 64,143 (19,904)
   * - placed cells (buffers and inverters)
     - 106,644 (62,143)
     - 118,439 (73,878)
   * - cells, taps and slices (um2)
     - 241,304 (56%)
     - 242,332 (57%)

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
