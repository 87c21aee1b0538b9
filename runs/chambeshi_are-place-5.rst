chambeshi_are-place-5: thin port strips, slices of 12 units
============================================================

The design moved to 12 units a slice before this run, so the slice is now
272.214 x 102.6 um and the die 684.504 x 626.67 um, with the notch from
(342.252, 313.47). The slices' view was written from the slice's floorplan.
The port registers are held in strips 10.8 um deep along their pin edges,
and nothing else has a region. Setup was repaired on the placement with the
slice's step.

The five worst paths all run from the input registers of mac_rx in the east
strip into the receive steering. Two things lengthen them. The east stack
closes M1 to M6 between the strip and the spine, and M7 runs north and south
only, so every such wire goes round the stack through the band. And a buffer
that global placement had put on a port register's net had joined the
register's group, so it stayed in the strip, and the wire came back for it::

    u_receive.r0_user[39]   674.78    54.54  mac_rx_registers
    load_slew67913          634.99   193.05
    rebuffer2958            357.91   233.82
    load_slew86618          635.58   231.66
    rebuffer2951            673.70   170.64  mac_rx_registers
    load_slew86648          336.20   216.54
    u_receive.r1_index[21]  335.77    75.33

A second electrical and setup repair in a session of its own took the worst
slack to -1,403.1 ps (TNS -613,288 ps) on the same placement. The next run
releases every cell other than a register from the port groups before each
legalization, and repairs slew before setup.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-5
     - after a second repair
   * - WNS, TNS (ps)
     - -1,951.4, -654,432.6
     - -1,403.1, -613,288.3
   * - worst hold, ideal clocks (ps)
     - 19.8
     - 19.8
   * - global placement overflow
     - 0.0992
     - 0.0992
   * - cells (buffers)
     - 76,501 (40,465)
     - 76,497 (40,406)
   * - cell area (um2)
     - 10,967
     - 10,979

Nothing was routed.
