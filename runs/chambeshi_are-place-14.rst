chambeshi_are-place-14: scheduler beside the ingest strip
=========================================================

The RTL is that of chambeshi_are-place-13. The refill scheduler's 742
registers (its request outputs stay in the ingest strip) now stand in a box
of 44 by 40 um on the spine at y = 490 to 530 um, beside the ingest strip:
the scheduler answers ingest_req_ready in the same cycle, and its own input
registers give the slices' pops a whole cycle to cross the spine.

The scheduler's paths came together (-647.5 ps before), and the total
negative slack fell to an eighth. What is left is short: 33 classes of
start and end below zero, 13 of them below -44 ps::

    slack_ps  depth  span_um  startpoint                          endpoint
    -329.9    20     88       u_control.cfg_agg_base[2]           g_tx_beat[1].agg_base[15]/D
    -222.0    ..     ..       u_receive.r0_data[*]                u_receive.r1_data[*]/D
    -181.9    ..     ..       u_ingest.in_unit[*]                 u_ingest.s2_outstanding/D
    -148.2    ..     ..       u_scheduler.fetch_local[*]          u_scheduler.remaining[*]/D
    -144.9    ..     ..       u_receive.r0_user[*]                u_receive.r1_in_range/D
    -142.9    ..     ..       u_tx_merge.north_valid              u_tx_queue.count[*]/D
    -126.5    ..     ..       writeback_tready                    u_wb_arbiter.reserved[*]/D

The first is the 16-bit ripple that adds s * N to AGG_BASE for a slice's
static base. The receive unit stage stands near the spine, 600 um from the
input registers in the east strip. The RTL and the layout scripts of this
run are the ones kept; chambeshi_are-place-15 tried two more changes and
took them back.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-13
     - chambeshi_are-place-14
   * - WNS, TNS (ps)
     - -647.5, -64,990.5
     - -329.9, -8,251.3
   * - worst hold, ideal clocks (ps)
     - 19.9
     - 20.6
   * - placed cells (buffers and inverters)
     - 118,439 (73,878)
     - 102,967 (58,570)
   * - cells, taps and slices (um2)
     - 242,332 (57%)
     - 241,057 (56%)

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
