chambeshi_are-place-18: base copies, write-back room register and ingest decode
===============================================================================

The RTL of chambeshi_are-place-17 without the scheduler's one-hot pointer
and without the count change of the output queues: the aggregator base is
copied beside each slice's group register and added a cycle later, the
write-back arbiter gets its room back through a register with ten slots,
and the ingest decodes the unit ahead of its input register. The layout
ran with three threads.

The transmit ring came back near its read multiplexer, and none of the
paths of chambeshi_are-place-14's list that these changes aimed at is in
the worst 30 (the base adder, the ingest look-up, the write-back ready).
Other paths took their place, none of them through logic that changed::

    slack_ps  depth  span_um  startpoint                          endpoint
    -423.0    25     583      hresetn                             u_reset.u_ahb_reset_core_sync.second_stage/RESETN
    -345.8    24     540      rst_n                               u_reset.u_core_reset_ahb_sync.*_stage/RESETN
    -271.5    14     86       u_tx_queue.read_select[0]           u_tx_queue.head_data[546]/D
    -254.6    18     369      u_receive.r0_user[2]                u_receive.r1_in_range/D
    -240.2    7      262      ingest_tdata[422]                   u_ingest.in_chunk_nonzero[26]/D

The reset synchronizers, which had 250 ps to spare in
chambeshi_are-place-14, stood 550 um from their reset pins, and the
transmit ring's read select fanned out over 90 um. The total negative
slack is the worst of the round.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-14
     - chambeshi_are-place-18
   * - WNS, TNS (ps)
     - -329.9, -8,251.3
     - -423.0, -61,079.7
   * - worst hold, ideal clocks (ps)
     - 20.6
     - 19.8
   * - placed cells (buffers and inverters)
     - 102,967 (58,570)
     - 110,381 (64,283)
   * - cells, taps and slices (um2)
     - 241,057 (56%)
     - 243,381 (57%)

The testbench, built with assertions on, passed all twelve runs with this
RTL, the workload at 2.001 cycles per block. Timing is the placement
estimate at the slow corner under ideal clocks. Nothing was routed.
