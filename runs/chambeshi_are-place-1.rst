chambeshi_are-place-1: first placement of the top
==================================================

The first run of the top through floorplan and placement, with the stock
flow's steps only. The floorplan is the L of the specification, drawn from
the slice's outline (281.448 x 102.6 um): a die of 702.972 x 625.86 um with
the notch from (351.486, 312.93), six slices in the west stack and two under
the band, 2.04 um channels. The top's netlist had 36,562 cells; the slice
came in as its abstract and a timing view written from its floorplan, so
paths inside the slices are not timed.

Placement added 65,433 buffers, half of them (32,051) during timed global
placement and the rest (31,590) in the electrical repair, which took the top
to 102,023 cells against the ceiling of 38,000. The worst paths are the
spine's long buses, each a single cycle over 400 to 600 um::

    slack_ps  depth  startpoint                        endpoint
    -2448.8   30     scan_in[1]                        g_slice[7].u_slice/scan_in[1]
    -2141.5   32     u_ingest.fill_data[104]/QN        g_slice[5].u_slice/fill_data[104]
    -2136.4   21     g_slice[7].u_slice/tx_data[10]    u_tx_queue.g_entry[3].stored[10]/D

The electrical repair also left 57 drivers over the slew limit. One of them,
a fill register whose inverter stood 380 um away, took 1.5 ns alone.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-1
   * - WNS, TNS (ps)
     - -2,448.8, -5,992,435.9
   * - worst hold, ideal clocks (ps)
     - 13.2
   * - global placement overflow
     - 0.0995
   * - cells (buffers)
     - 102,023 (65,433)
   * - cells, taps and slices (um2)
     - 245,429 (56%)

Timing is the placement estimate at the slow corner with 5% derates and
27 ps of setup uncertainty under ideal clocks. Nothing was routed, and the
clock tree, hold and the fast corner were not looked at.
