chambeshi_are-route-19: kept pairs, aligned fanout buffers, clock nets first
===========================================================================

Three changes on route-17 (commits ffc5776 and 631fec8):

- The north chains' pair of slices 0 and 1 and the south write-back pair of
  slices 5 and 7 are kept nets in rtl/are_top_chain.sv, so that each pair's
  gate stands at its slices' pins and one bus runs on. The gate boxes now
  hold 1,134 gates each, against none and 584.
- The fanout buffers of one bit start their search at the same site, so
  those of slices side by side stand together.
- The clock nets are routed first on M4 to M7 and held near their tree's
  length (tools/clock_routes.tcl). In route-15 the estimated latency at the
  transmit ring rose from 760 ps after the tree to 1,290 ps at global route,
  against 910 ps at ``A_Q``, and hold repair padded the ring's inputs.

.. list-table:: Region check and global routing
   :header-rows: 1

   * - figure
     - route-17
     - route-19
   * - strips beside slices 1, 2
     - 112%, 104%
     - 73%, 66%
   * - strips beside slices 5, 7
     - 76%, 77%
     - 77%, 74%
   * - spine beside slices 5, 4, 1
     - 107%, 102%, 91%
     - 101%, 96%, 97%
   * - regions over 70%
     - 9 of 24
     - 9 of 24
   * - global overflow (tracks on gcell edges)
     - 35,201 on 29,823
     - 18,539 on 16,161
   * - worst slack, total, after repair at global route
     - -353.7 ps, -20,382 ps
     - -222.7 ps, -5,365 ps

The busiest cut of the foot moved to y = 96 um, under ``A_Q``'s box. There
``A_S``'s bus ran up past the box to ``A_Q``'s input gates, which the placer
had put by ``A_M``, and back down (595 wires of ``a_s_beat`` crossing
y = 105 um). Beside slice 1 the cut at y = 490 um runs under the
scheduler's box, which the buses of ``FN``, ``r3N`` and slice 0 cross.

Not run: detailed routing.
