chambeshi_are-route-12: the spine revision's first global route
================================================================

The top of the spine and merge revision (doc/merge_plan.rst) at commit
ebd72c5 on its branch, ``make layouts-top`` over the revised slice of
are_slice-route-8: the top's RTL of commits e4a8055, 6bfae08 and 39d35bd
(one offer a slice), the stage and gate boxes of commits 19a4aee, 12bf1f7
and 604cff9, the write-back pins from the notch's corner (92fb079), and the
region check (5f3772f) ahead of detailed routing. The first two tries
stopped in global placement, where the scan stitch found an inverter pair
that timing repair had put ahead of a ``scan_out`` port's buffer; commit
ebd72c5 keeps such pairs.

Synthesis gave 44,100 cells with 21,487 registers, against 65,850 and 30,080
for route-11, so the top's size now meets the specification's ceiling of
57,000. Floorplan to the end of global routing took 24 minutes on six
threads.

The region check failed, so detailed routing did not start, as the flow
intends. The global routes still overflow by 124,627 tracks on 88,864 gcell
edges (route-11: 146,065 on 116,267), and the global route's own timing read
-441.0 ps, worst from ``u_ingest.fs_beat_n[153]`` to slice 5's fill pins
(route-11: -126.9 ps). The check's table, from
``5_1_region_check.rpt``::

    region                     wires  supply  share     fullest
    slice 0 port edge           2591    2622    99%     M4 113%
    strip beside slice 1        1203     858   140%     M3 218%
    strip beside slice 2        1324     858   154%     M3 239%
    slice 4 port edge           2772    2637   105%     M4 122%
    strip beside slice 5        1621     858   189%     M3 287%
    slice 7 port edge           2855    2637   108%     M2 114%
    strip beside slice 7        1636     878   186%     M3 288%
    spine beside slice 5        9919    4888   203%     M3 310%
    spine beside slice 4        6074    4888   124%     M3 197%
    spine beside slice 3        4288    4888    88%     M3 140%
    spine beside slice 0        1901    4888    39%      M3 62%
    band west boundary          1799    2725    66%      M4 68%
    east strip top               677    2447    28%      M3 47%

21 of 24 regions are over 70%; only the band, the east strip and the spine
beside slice 0 pass.

.. list-table:: The plan's demand against this global route
   :header-rows: 1

   * - region
     - plan (doc/merge_plan.rst, "Revised demand against supply")
     - route-12
   * - slice port edge
     - 69%
     - 87% to 108%
   * - 25 um strip beside a port edge
     - 66%
     - 110% to 189%
   * - spine, horizontal cut
     - at most 69%
     - 39% to 203%
   * - band, west boundary
     - 64%
     - 66%

The band matches the plan; the slices' surroundings do not. Two causes are
read from the table, not yet from the routes themselves:

* A port edge carries about 2,600 wires at the check's line, against the
  plan's 1,816 ports. The line lies 1.08 um inside the spine, so wires that
  run along the edge and jog across it count too; and each of ``fn``,
  ``fs``, ``r2`` and ``r3n`` drives the same pins of two to six stacked
  slices, whose Steiner trees run from slice to slice along the strips
  beside the port edges rather than out from the spine's middle as the plan
  assumed. That would explain why every strip is over and why the strips of
  slices 5 and 7, at the far end of the ``fs`` and ``r2`` broadcasts, are
  the fullest.
* The cut beside slice 5 lies at y = 44.5, through the transmit ring's box
  (y 11 to 45), which holds 4,768 ring flops, their read multiplexer, the
  skid and ``a_q``; its 9,919 wires include the ring's own.

Not run: detailed routing, the slack check, sign-off. The next layout has to
bring the strips and the spine's foot under 70% before any of them.
