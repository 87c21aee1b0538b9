chambeshi_are-flat-2: flat timing of the trunk layout
=====================================================

``make flat-timing TOP_SIGNOFF_DIR=build/signoff/top6`` on
chambeshi_are-route-6 (commit eadc5d5's scripts): both levels' final
netlists and sign-off's own extraction, the top's from
chambeshi_are-signoff-3 and each slice's from are_slice-signoff-3 (read
with ``-path`` for each of the eight copies), one session a mode and corner
with four threads, about 18 minutes each. The first flat run
(chambeshi_are-flat-1) was on route-3, with the tree builder's clock; its
figures stand in the second column.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - route-3, flat-1
     - route-6, this run
   * - setup, func SS
     - (not restated: the route-3 run's setup files were overwritten)
     - -168.3 ps, TNS -6.93 ns (the top's own r0_user to r1_unit path, as
       in sign-off)
   * - hold, func SS / FF
     - -10.2 ps / -37.5 ps
     - +5.7 ps / +2.5 ps
   * - hold, shift SS / FF
     - -370.8 ps / -272.3 ps
     - -13.6 ps / -19.8 ps (hclk to clk crossings, as in sign-off)
   * - core skew across the hierarchy, SS / FF (100 ps)
     - 141.3 ps / 74.8 ps
     - 64.1 ps / 63.4 ps, met
   * - boundary skew, SS / FF (25 ps)
     - 106.8 ps / 51.4 ps
     - 49.2 ps / 55.3 ps, missed at every slice at FF and at seven of
       eight at SS
   * - SRAM clock spread, SS / FF (listed only)
     - 76.3 ps / 59.5 ps
     - 19.1 ps / 21.6 ps
   * - drivers without parasitics
     - 136
     - 132, and 41 partly annotated: the unread AHB-Lite inputs and the
       nets that detailed routing left open

What the trunk changed: every top register root now lies within the
slice's own register spread (787 to 851 ps at SS), so the core skew across
the hierarchy is the slice's own spread plus a few ps. The boundary misses
are the other side of the same balance. The delay lines put the top's
registers at the mean of the slice's shortest and longest clock paths
(flow/chambeshi_are/clock_balance.tcl), while the slices' port registers lie
at the late end of their tree: slice 3's ``fill_data_q[456]`` at 847.3 ps
against the top's ``f2_data[456]`` at 798.2 ps (SS). The ports that reach
every register of a slice (``rst``, ``cfg_run``) meet the slice's whole
spread, 64 ps, which no single top register can sit within 25 ps of. Design
review T1 holds the budget question; the balance target for boundary roots
would move to the port registers' arrival, not the slice's mean.

Files: build/flat_timing/chambeshi_are/summary.txt and one folder a mode and
corner (not committed).
