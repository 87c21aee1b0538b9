chambeshi_are-place-6: buffers released from the port groups
=============================================================

This run keeps the thin port strips of chambeshi_are-place-5 and takes every
cell other than a register out of the port groups after global placement,
after the electrical repair and after the setup repair on the placement
(571, 11 and 18 cells). The setup repair now follows a second electrical
repair. The slices' view was written from the slice's placement at 12 units.

The wires from the east strip no longer come back into it, and the receive
steering left the list of worst paths. What is left are single-cycle paths
across the die, which placement cannot shorten::

    slack_ps  depth  span_um  startpoint                         endpoint
    -430.6    25     557      g_slice[0].u_slice/tx_unit[0]      u_tx_queue.g_entry[0].stored[589]/D
    -346.3    11     574      scan_in[2]                         g_slice[6].u_slice/scan_in[2]
    -325.0    10     679      scan_in[0]                         g_slice[7].u_slice/scan_in[0]

The first goes from the top slice's transmit register through the merge of
the eight slices and the adder of the aggregator base into the transmit
queue near the MAC TX pins, 557 um away in one cycle. The others are the
scan inputs, which the RTL wires to every slice at once; the stitched chains
will replace them. Seven pins are still over the slew limit, by up to 229 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-5
     - chambeshi_are-place-6
   * - WNS, TNS (ps)
     - -1,951.4, -654,432.6
     - -430.6, -198,911.5
   * - worst hold, ideal clocks (ps)
     - 19.8
     - 18.1
   * - global placement overflow
     - 0.0992
     - 0.0954
   * - cells (buffers)
     - 76,501 (40,465)
     - 81,034 (45,153)
   * - cells, taps and slices (um2)
     - 234,750
     - 236,069 (55.2%)

The top's own cells are over twice the limit of 38,000, and 45,153 of them
are buffers on the spine's buses. Timing is the placement estimate at the
slow corner with 5% derates and 27 ps of setup uncertainty, under ideal
clocks, with the slices timed by their view. Nothing was routed, and the
clock tree, hold and the fast corner were not looked at.
