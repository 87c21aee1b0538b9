are_slice-place-4: pins clear of the M6 straps, from the floorplan
==================================================================

The pin script took the grid's M6 offset for the lower edge of the first
strap, while the grid centres the strap there, so M6 pins kept only 68 to
116 nm from five straps instead of the 0.2 um intended. With the offset read
as the centre, the flow was run again from the floorplan on the same
netlist.

Before the setup repair 1,404 endpoints missed, by up to 260 ps; after it,
every endpoint meets at the slow corner::

    Iter | Removed | Resized | Inserted | ... |   WNS    |    TNS     | Viol | Worst
       0 |       0 |       0 |        0 | ... | -259.755 |   -57046.6 | 1404 | wb_stage_unit[0]
    final|    2128 |   33738 |     1638 | ... |  -16.128 |      -20.8 |    2 | tx_data[9]

    slack_ps  startpoint                end            cells  logic_cells
    12.4      tx_data[392]$_DFF_P_/QN   tx_data[392]   2      0
    12.5      tx_data[102]$_DFF_P_/QN   tx_data[102]   2      0

The tightest internal path (+25.1 ps) runs 15 logic cells from a unit's
fresh-hit flag (g_unit[12].u_unit.hit_fresh) to the transmit staging
register stage_sequence[3]. SLVT cells are 10.7%
of all cells. The eight chains hold 1,180 or 1,181 flops each, and the
floorplan check passes (52.01% at the floorplan, 54.85% placed).

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-place-3
     - are_slice-place-4
   * - worst setup slack, TNS (ps)
     - -3.4, -3.4
     - +12.4, 0
   * - worst hold, ideal clocks (ps)
     - -1.9
     - -2.6
   * - global placement overflow
     - 0.0980
     - 0.0990
   * - cells, taps and SRAMs (um2)
     - 15,362 (54.8%)
     - 15,387 (54.9%)

The same settings gave 340 ps and 260 ps of raw miss on the two placements,
so the seed and small changes move the raw figures by some tens of
picoseconds. The routing estimate of global placement is high near the port
edge, where the port registers and buffers stand (top 5% of the horizontal
demand at 1.46 times the target, against 1.07 in run 1, which had no port
band). A global routing of this placement overflowed, which run 5 takes up.
Routing, the clock tree, hold and the fast corner were not run.
