chambeshi_are-route-28 to route-30: route-27 with three more trim passes
========================================================================

Each pass is ``make trim-top knots-top TOP_POST_ECO=build/signoff/r27_check
TOP_POST_ECO_REUSE=1``, run on route-27's database as kept by trim-top
(``6_final.pre_trim.odb``) with sign-off's extraction of route-27, so each
later pass repeats the earlier passes' sessions (at the same six threads,
with the same result) and adds its own. Readings are the sessions' own.

.. list-table::
   :header-rows: 1

   * - layout
     - what the pass added (commit)
     - reading after it
   * - route-28
     - port skew ECO: the delay lines above the local roots
       ``clk_local_9_1`` and ``clk_local_9_2`` (the receive path's first
       registers, ``u_receive.r0_*``, 50.1 ps before the port registers'
       mean) made later by five line buffers to slower thresholds, in three
       rounds; the hold stage took out the hold-repair cells ``hold66542``
       and ``hold68391`` on the ``ingest_req_ready`` input (48 ps of hold to
       spare at FF), where the 15 setup misses into the scheduler had no
       cell left to swap; no delay cell inserted (2a2767e)
     - setup +10.1 ps at SS (two changed nets unextracted); hold +8.09 ps
       (SS) and +5.01 ps (FF); widest port register offset 37.2 ps from the
       mean at SS, 21.1 ps at FF
   * - route-29
     - the hold stage again in scan shift mode: one delay cell at
       ``u_ahb_slave.u_acknowledge_sync.first_stage``, whose hold from
       ``u_control.acknowledge`` missed by 6.6 ps at FF in shift mode
       (be40795)
     - shift hold +5.01 ps at FF
   * - route-30
     - the port skew session's core skew rounds: the gate lines of the
       write-back queue's entries 0, 2 and 4 made later by five buffers to
       slower thresholds, in two rounds (flat timing of route-29 read 105.7
       ps of core skew at SS); then 21 threshold swaps, most on hold cells
       on ``ingest_tdata`` inputs within 10 ps of a setup miss (3fb2570)
     - spread over the top's 21,413 registers 94.8 ps at SS (was 105.5),
       66.8 ps at FF; port registers 37.2 ps; setup +10.0 ps, hold +8.09
       and +5.01 ps
