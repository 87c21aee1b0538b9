chambeshi_are-flat-3: flat timing of route-7 after its threshold ECO
====================================================================

``make flat-timing TOP_SIGNOFF_DIR=build/signoff/top7e
FLAT_TIMING_DIR=build/flat_timing_7e`` on chambeshi_are-route-7 after its
ECO (the layout of chambeshi_are-signoff-6 and of the fourth whole run): the
top's final netlist and sign-off's own extraction from
chambeshi_are-signoff-6, and each slice's from are_slice-signoff-3, read
with ``-path`` for each of the eight copies. One session a mode and corner
with four threads, 62 minutes in all, beside the fourth whole sign-off run.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - route-6, chambeshi_are-flat-2
     - route-7 after its ECO, this run
   * - setup, func SS
     - -168.3 ps, TNS -6.93 ns
     - -173.8 ps, TNS -4.96 ns (19 of the 20 worst paths start at a port)
   * - hold, func SS / FF
     - +5.7 ps / +2.5 ps
     - +5.7 ps / +4.7 ps
   * - hold, shift SS / FF
     - -13.6 ps / -19.8 ps
     - +25.5 ps / +3.8 ps, met
   * - core skew across the hierarchy, SS / FF (100 ps)
     - 64.1 ps / 63.4 ps
     - 73.0 ps / 61.1 ps, met
   * - boundary skew, SS / FF (25 ps)
     - 49.2 ps / 55.3 ps
     - 47.8 ps / 39.8 ps, missed at every slice at both corners
       (4,694 and 4,410 of 18,784 boundary ports over 25 ps)
   * - SRAM clock spread, SS / FF (listed only)
     - 19.1 ps / 21.6 ps
     - 26.9 ps / 30.3 ps
   * - drivers without parasitics
     - 132, and 41 partly annotated
     - 132, and 27 partly annotated: the unread AHB-Lite inputs and the
       nets that detailed routing left open

Hold is met flat in both modes, as sign-off found on the same layout
(worst +3.7 ps). The layout's margins (design review T12) removed the
shift-mode misses on the hclk and clk crossings.

Setup reads 59.5 ps worse flat than in sign-off (-114.3 ps), and the worst
endpoints differ. Of the 20 worst paths of the clk group (the check reports
no more), 19 start at a port: ``scan_in`` into the first scan flop of slice
0 (-173.8 ps for ``scan_in[7]``), ``mac_tx_tready`` into
``u_tx_queue.count`` (-127.2 ps, sign-off's worst), ``ingest_tdata`` into
``u_ingest.in_chunk_nonzero`` and ``writeback_tready`` into the write-back
queue's clock gates. Every port budget is counted from the clock arrival at
a reference register near the mean, 978.3 ps at SS with the 5% late derate,
while the capturing register's early arrival is 846.1 ps for the scan flop
of slice 0.
The tree is about 900 ps deep at SS (top registers 880 to 953 ps, slice
registers 897 to 948 ps), so derate alone takes about 90 ps from every path
that starts at a port. Sign-off reads each slice through its timing view,
in which the slice's tree is folded into the arcs at its ports; the five
worst paths that it reports are the top's own port paths, and how many of
its 59 misses are ``scan_in`` paths was not read. The one miss among the 20
that lies inside the die is the scan path from slice 0's last chain flop
(``wb_data[497]``) to slice 1's first (-105.6 ps), which functional mode
times across the spine between two slices' trees. A shallower tree at the
top would shorten all of these, and it is listed for the next layout.

The boundary misses are as on route-6: the top's registers sit at the mean
of the slice's clock paths (885 to 895 ps at SS), and the slice's port
registers at their late end (916 to 936 ps). Design review T1 holds the
budget question.

Files: build/flat_timing_7e/chambeshi_are/summary.txt and one folder a mode
and corner (not committed).
