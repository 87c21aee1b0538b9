are_slice-route-6: hold may take setup on global routes, and a threshold ECO
===========================================================================

Hold repair on the global routes was allowed to take setup slack. It added
3,874 hold buffers and ended at -1.9 ps of hold against -121.5 ps of setup
on the global routes, and the slice routed with no violation. Sign-off's
slack check then passed hold everywhere and missed setup on five input
ports::

    fail setup/func/SS: -0.006965 ns (at least 0), rx_data[48] to
    rx_data_q[48]$_DFF_P_/D; 5 of 18672 endpoints miss, by 0.01064 ns in all

The failing paths carry a port buffer and one delay cell, here an HB4xp67
of 130 ps. The ECO stage (``make eco-slice``, flow/common/eco_vt_swap.tcl)
reads sign-off's own SS and FF extraction of this layout and tries each
buffer or delay cell on a path within 10 ps of a miss at a faster
threshold, keeping a swap only where setup improves and hold still meets at
both corners. Cells of one size have one layout at every threshold, so no
wire moved and only the DEF and GDS were written again. The tool's own
margins were switched off for this session (tools/eco_settings.tcl); with
them it read 626 endpoints as failing where sign-off found five.

.. list-table::
   :header-rows: 1

   * - sign-off slack (ps)
     - before the ECO
     - after (31 cells from RVT to LVT)
   * - setup, func, SS
     - -7.0 (5 endpoints)
     - +8.5
   * - hold, func, SS
     - +5.7
     - +5.7
   * - hold, func, FF
     - +2.2
     - +2.2

The whole sign-off run of this layout is are_slice-signoff-1.
