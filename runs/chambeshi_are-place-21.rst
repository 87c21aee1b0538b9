chambeshi_are-place-21: the base copy alone
===========================================

The RTL of chambeshi_are-place-14 with one change: ``AGG_BASE`` crosses
the die into a copy for each slice (``agg_source``), held in the merge
group box with the slice's base, and ``AGG_BASE + s * N`` is added from
that copy a cycle later. The base now settles four cycles after the
configuration capture instead of three, while a slice's run bit rises
later than that and a slice sends nothing before it has been filled. The
assertion ``base_settled`` checks the aggregator id of every transmit
beat. It fired on a copy of the RTL with the ``s * N`` term left out
(workload, slice 1). The layout ran with three threads.

The base adder is gone from the list (-329.9 ps in chambeshi_are-place-14)
and the worst slack is 43 ps better, but the total negative slack is
nearly twice as large. The worst paths are again those whose registers
stand outside the boxes::

    slack_ps  depth  span_um  startpoint                          endpoint
    -286.8    22     473      hresetn                             u_reset.u_ahb_reset_sync.first_stage/RESETN
    -237.7    17     16       u_scheduler.local_threshold[0]      u_scheduler.remaining[0]/D
    -214.7    7      290      u_ingest.fill_valid[7]              g_slice[7].u_slice/fill_valid
    -213.8    11     305      u_receive.r0_user[10]               u_receive.r1_in_range/D
    -212.4    14     107      u_ingest.in_unit[4]                 u_ingest.s2_outstanding/D
    -211.4    13     9        u_scheduler.fetch_local[0]          u_scheduler.remaining[2]/D
    -202.5    7      259      ingest_tdata[420]                   u_ingest.in_chunk_nonzero[26]/D

This RTL is left in the working tree, since it has the best worst slack
of the round. The rise in total negative slack comes from paths the
change does not touch, and runs 15 to 20 show totals that swing by more
than this between netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-14
     - chambeshi_are-place-21
   * - WNS, TNS (ps)
     - -329.9, -8,251.3
     - -286.8, -15,367.9
   * - worst hold, ideal clocks (ps)
     - 20.6
     - 20.4
   * - placed cells (buffers and inverters)
     - 102,967 (58,570)
     - 108,376 (63,761)
   * - cells, taps and slices (um2)
     - 241,057 (56%)
     - 242,582 (57%)

The testbench, built with assertions on, passed all twelve runs with this
RTL, the workload at 2.001 cycles per block and the latency run ending at
cycle 7414 as before. Timing is the placement estimate at the slow corner
under ideal clocks. Nothing was routed.

The change was not kept. Its total negative slack is nearly twice that of
chambeshi_are-place-14, the gain in WNS is within the spread that any netlist
change causes here, and the run used three layout threads against the six
that the make target pins, so it would not repeat from the committed files.
The committed RTL stays that of chambeshi_are-place-14.
