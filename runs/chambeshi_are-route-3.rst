chambeshi_are-route-3: the first routed top and its GDS
=======================================================

The global routes of chambeshi_are-route-2, routed in detail with the bound
of three passes (``DETAILED_ROUTE_END_ITERATION = 2``) at 10 threads. The
run of chambeshi_are-route-2 with a bound of four passes had ended with
28,519 violations and some open nets, on which the stock step stops before
it writes its database, so those 51 minutes left nothing. A hook
(flow/chambeshi_are/route_keep.tcl) now writes the database first.

Detailed routing went from 124,573 violations to 39,016 in three passes.
Most are shorts and end-of-line spacing on M3 to M5 in the spine along the
west stack's port edges, where the router found more nets than tracks (the
worst gcell, 145 nets over, at (283.6, 469.4) um):

.. list-table::
   :header-rows: 1

   * - violations
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - shorts
     - 1,344
     - 3,604
     - 1,615
     - 3,690
     - 1,571
     - 2,236
   * - end-of-line spacing
     - 1,674
     - 3,006
     - 2,739
     - 3,198
     - 874
     - 420
   * - opens
     - 16
     - 7
     - 7
     - 5
     - 2
     - 1

The flow's own extraction in its final report refused the layout for its
8,651 faults (shorts between nets), so the flow wrote the final
database, DEF and netlist without parasitics, and the GDS (467 MB with the
eight slices merged) was written by the next step. Sign-off extracts the
layout itself.

Own checks on this layout: SLVT 28.3% of the top's 157,255 cells (limit
25%), channels 2.04 um at most (limit 10 um). The top's cell count after
repair is two and a half times the 64,143 synthesized: about 34,600 hold
buffers and the rest repair buffers on the long spine wires.

What this pass says the next one needs: fewer nets across the spine per
track (a register at each slice's port edge ahead of the merges, and
narrower buses where the RTL allows), and hold at the slice boundary met by
budgets rather than by 34,600 buffers.
