chambeshi_are-place-15: two more changes, taken back
====================================================

This run added two things to chambeshi_are-place-14, aimed at its two worst
paths:

* each slice's static aggregator base was worked out in two steps of eight
  bits instead of one 16-bit ripple;
* the receive unit stage (589 registers) stood in a box of 45 by 40 um in
  the band, at x = 470 to 515 um and y = 215 to 255 um, about half way from
  the mac_rx input registers to the spine.

The placement moved again, and the run was worse in every figure::

    slack_ps  depth  span_um  startpoint                          endpoint
    -550.2    19     65       u_ingest.in_unit[4]                 u_ingest.s2_outstanding/D
    -405.4    14     127      u_control.cfg_agg_base[2]           g_tx_beat[1].agg_base_low[5]/D
    -345.7    8      315      ingest_tdata[470]                   u_ingest.in_chunk_nonzero[29]/D
    -338.2    14     8        u_scheduler.fetch_local[1]          u_scheduler.remaining[4]/D

Even the 8-bit step of the base missed by 405 ps, its gates spread over
127 um, and the chunk flags of the zero test stood 300 um from their ingest
pins. Neither change is kept: the RTL and the layout scripts are those of
chambeshi_are-place-14. The run shows how far the placement of registers
that are not held in a box moves from one run to the next.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-14
     - chambeshi_are-place-15
   * - WNS, TNS (ps)
     - -329.9, -8,251.3
     - -550.2, -71,107.2
   * - worst hold, ideal clocks (ps)
     - 20.6
     - 20.8
   * - placed cells (buffers and inverters)
     - 102,967 (58,570)
     - 108,006 (63,504)
   * - cells, taps and slices (um2)
     - 241,057 (56%)
     - 241,457 (56%)

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
