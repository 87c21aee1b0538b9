chambeshi_are-route-5: chains by clock branch, routed
=====================================================

chambeshi_are-route-4 with the scan chains stitched one clock branch after
another (commit 9ef687c), the nets of the clock trunk named apart from their
buffers (commit 408015f) and global routing allowed to go on over capacity.
Detailed routing ran six passes (``DETAILED_ROUTE_END_ITERATION=5`` on the
command line, against the three of the top's config.mk) at six threads.
Built in build/flow/top5; the DEF and GDS are its final.def and final.gds.

The tree stage gives the same clock as the last run of chambeshi_are-route-4:
every register root within 20 ps of its slice's registers at SS and FF but
``u_receive.u_r1_gate`` (+27.9 ps at SS, +12.9 ps at FF), and the hclk
registers within 9 ps of the clk registers (851.5 against 842.9 ps at SS,
452.9 against 458.7 ps at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-route-2/-3
     - chambeshi_are-route-4
     - chambeshi_are-route-5
   * - hold misses after the tree (FF, placement)
     -
     - 10,260 (7,619 scan inputs)
     -
   * - hold misses on the global routes
     -
     - 10,831, worst -309.4 ps
     - 2,312
   * - hold buffers added
     - 34,568
     - 34,457
     - 3,911 (and 494 after the tree)
   * - setup on the global routes, layout tool
     - -1,055.7 ps
     -
     - -97.2 ps, TNS -1,579.8 ps
   * - tracks over capacity on the global routes
     - 4.0% of the die
     - 3.9%
     - 4.5%, up to 139% at (271.3, 470.8) um
   * - detailed-routing violations (passes)
     - 39,016 (3)
     - 136,400 (3, build/flow/top4)
     - 91,250 (6), 18 opens
   * - top's cells without fill, decaps and taps
     - 157,255
     -
     - 121,919
   * - SLVT share (scripts/check_layout_targets.py)
     - 28.3%
     -
     - 11.0%

The setup miss on the global routes is on clock gate enables (worst
``u_wb_queue.u_head_gate.u_icg/ENA``, -97.2 ps): the gates now stand at the
centre of their registers, away from the logic that makes their enables.

Detailed routing went 284,914, 253,374, 220,480, 187,743, 148,482, 94,572,
91,250 over its passes. Most of what is left lies beside slice 1's port edge,
42,285 violations in x 250 to 300 um and y 450 to 500 um and 12,330 below it,
and most are shorts and end-of-line faults on M3 to M5. That spot holds the
north merge registers (``u_tx_merge.north_beat``, 133 of them in a 28 by
80 um window) and the OR logic in front of them, where the transmit and
write-back outputs of slices 0 to 2 meet beside the slice's own port pins. A
second spot, 16,445 violations at the foot of the spine (x 300 to 400 um,
y 50 to 100 um), holds the south merges for slices 3 to 7. The route-4 run
of three passes from the same design ended at 136,400, so the violations
fall with more passes but do not clear: the merges gather three and five
slices' 560-bit buses at one place each (design review T3, T4).

Sign-off's structure, crossings, rtl and equiv checks were run on this
layout (``--only``, build/signoff/top5 and top5_xing). rtl and equiv now
compare every slice pin and prove every register, crossings passes once
scan_out is timed on hclk (commit eadc5d5), and structure passes. Its
parasitics, slack, electrical and clocks checks stopped: the extraction
wrote a net that detailed routing left open, with wires that touch neither
of its pins (``_036570_``, slice 2's ``tx_data[476]``), as a net without
connections, and the timer refused the file. The first run of this design
(build/flow/top4) stopped the same way. The scan shift simulation passes on
this layout's netlist: 8 chains, 12,598 shift cycles.

A script that takes the open nets' wires off and routes them again
(global routing for those nets, then two passes of detailed routing over the
whole design) left 2 open nets of the 18 after two rounds, and about as many
violations as before (92,868); it is not part of the flow.

The flow was then run again from synthesis in the same folder with the
scripts of commit eadc5d5, which add the scan_out budget on hclk and bound
detailed routing to six passes in config.mk (chambeshi_are-route-6). Its tree
stage put every register root within 16.4 ps of its slice at SS and 12.8 ps
at FF, and hclk 8.8 ps from clk at SS and 9.9 ps at FF. Repair on the global
routes added 14,387 hold buffers and read setup at -185.3 ps (4.5% of the die
over capacity). Detailed routing ran 224,467, 84,302, 60,988, 45,922, 43,197
and 26,516 violations over its passes, the last one long, and ended with
32,526 and 8 open nets, 19,794 of them beside slice 1's port edge again. The
top has 127,414 cells (SLVT 8.5%). Its sign-off is chambeshi_are-signoff-3.
