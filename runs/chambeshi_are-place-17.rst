chambeshi_are-place-17: one-hot look-ups in the ingest and the scheduler
========================================================================

This run kept the RTL of chambeshi_are-place-16 and added two changes
aimed at logic depth, with the layout on six threads as in
chambeshi_are-place-14:

* the ingest decodes the unit of a beat into a one-hot word ahead of its
  input register, as it does the zero test, so that the unit's outstanding
  flag is one AND-OR of 96 away (96 more registers);
* the scheduler keeps its fetch pointer one-hot as well, and picks the
  group of eligible units with an AND-OR instead of comparing the pointer's
  number for every unit.

The transmit queue came out as in chambeshi_are-place-16, so the thread
count was not what moved it. The ingest look-up left the list as a logic
path, but the outstanding flags now come from a scheduler register 280 um
away. The scheduler became worse: the threshold copy fans out to all 96
credit comparisons, about 400 ps of buffers, before the group pick::

    slack_ps  depth  span_um  startpoint                          endpoint
    -618.0    18     11       u_tx_queue.g_entry[5].stored[423]   u_tx_queue.head_data[423]/D
    -320.7    16     7        u_tx_queue.read_select[3]           u_tx_queue.head_data[580]/D
    -290.4    15     32       u_scheduler.local_threshold[3]      u_scheduler.remaining[7]/D
    -276.7    14     679      u_tx_merge.north_beat[284]          u_tx_queue.g_entry[*].stored[284]/D
    -266.9    7      279      ingest_tdata[391]                   u_ingest.in_chunk_nonzero[24]/D
    -197.2    10     280      u_scheduler.outstanding[50]         u_ingest.s2_outstanding/D

The scheduler change and the count change of the output queues are taken
back for chambeshi_are-place-18, which keeps the base copy, the write-back
room register and the ingest decode.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-14
     - chambeshi_are-place-17
   * - WNS, TNS (ps)
     - -329.9, -8,251.3
     - -618.0, -58,502.6
   * - worst hold, ideal clocks (ps)
     - 20.6
     - 22.3
   * - placed cells (buffers and inverters)
     - 102,967 (58,570)
     - 115,903 (69,975)
   * - cells, taps and slices (um2)
     - 241,057 (56%)
     - 242,490

The area of this run is the sum of the placed masters, read from the
database, because the flow's metrics were overwritten by the next run. On
the same sum chambeshi_are-place-16 gives 242,361 um2. The testbench, built
with assertions on, passed all twelve runs with this RTL, the workload at
2.001 cycles per block. Timing is the placement estimate at the slow corner
under ideal clocks. Nothing was routed.
