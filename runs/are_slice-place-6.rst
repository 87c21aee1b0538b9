are_slice-place-6: the flow as committed, on the revised RTL
============================================================

The slice RTL changed (rtl/are_slice.sv and rtl/are_unit.sv), so synthesis
ran again: 32,577 cells, 9,447 of them registers, 13,604.1 um2 with the
SRAMs. The flow then ran from the floorplan with the arrangement of run 5e.
The core is 279.342 by 100.440 um (die 281.502 by 102.600 um), at 51.92%
utilization at the floorplan and 54.54% placed.

Before the setup repair 208 endpoints missed, by up to 214 ps; after it
every endpoint meets::

    Iter | Removed | Resized | Inserted | ... |   WNS    |    TNS     | Viol | Worst
       0 |       0 |       0 |        0 | ... | -214.351 |    -6315.5 |  208 | tx_data[381]
    final|     624 |   23292 |     1081 | ... |   21.338 |        0.0 |    0 | wb_data[479]

    slack_ps  startpoint                                   end                       cells  logic_cells
    22.9      tx_data[47]$_DFF_P_/QN                       tx_data[47]               2      0
    32.0      g_unit[12].u_unit.word_write[3]$_SDFFE_PP0P_/QN  index_address[1]$_DFFE_PP_/D  18  15
    38.8      g_unit[8].u_unit.count[0]$_SDFF_PP0_/QN      stage_next[0]$_DFFE_PP_/D 16     13

SLVT cells are 8.7% of all cells (LVT 22.8%, RVT 68.5%). The eight chains
hold 1,180 or 1,181 flops each, and the floorplan check passes. The global
routing estimate overflows by 48,941 tracks, with 6.4% of the die above
100%, almost all at the west edge of the port band::

    [INFO GRT-9011] Tightest area (258.8, 46.7) (261.1, 49.0) um: 215% of what
    detailed routing can fill; 6.4% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-place-4
     - are_slice-place-6
   * - worst setup slack, TNS (ps)
     - +12.4, 0
     - +22.9, 0
   * - worst hold, ideal clocks (ps)
     - -2.6
     - +7.7
   * - global routing overflow (tracks)
     - 64,708
     - 48,941
   * - cells, taps and SRAMs (um2)
     - 15,387 (54.9%)
     - 15,302 (54.5%)

The two runs are on different netlists, so the comparison holds only
roughly. Routing, the clock tree, hold with a tree and the fast corner
were not run.
