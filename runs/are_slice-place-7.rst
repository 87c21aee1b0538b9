are_slice-place-7: the flow on the third slice RTL
==================================================

The slice RTL changed again, and synthesis gave 29,442 cells, 8,767 of them
registers, 13,170.2 um2 with the SRAMs (3,135 cells and 680 registers fewer
than for run 6). Nothing in the flow changed. The outline follows the
netlist: the core is 270.054 by 100.440 um and the die 272.214 by
102.600 um, at 51.90% utilization at the floorplan and 54.39% placed.

Before the setup repair 113 endpoints missed, by up to 57 ps, most of them
write-data pins of the block queue; after it every endpoint meets::

    Iter | Removed | Resized | Inserted | ... |   WNS    |    TNS     | Viol | Worst
       0 |       0 |       0 |        0 | ... |  -56.531 |    -1554.0 |  113 | u_block_queue.g_part[0].u_ram/wd_in[16]
    final|       0 |   13830 |        0 | ... |   15.339 |        0.0 |    0 | u_block_queue.g_part[0].u_ram/wd_in[85]

    slack_ps  startpoint                                  end                                   cells  logic_cells
    33.5      tx_data[439]$_DFF_P_/QN                     tx_data[439]                          2      0
    39.5      g_unit[10].u_unit.timer[0]$_DFFE_PP_/QN     g_unit[10].u_unit.timer[15]$_DFFE_PP_/D  17  16
    51.0      g_unit[2].u_unit.pending$_SDFFE_PP0P_/QN    block_address[5]$_DFFE_PP_/D          23     16

SLVT cells are 9.4% of all cells (LVT 22.5%, RVT 68.1%). The 2,341 port
registers stand in the port band, the eight chains hold 1,095 or 1,096
flops each, and the floorplan check passes. The global routing estimate
overflows by 48,037 tracks, 5.8% of the die above 100%, again at the west
edge of the port band::

    [INFO GRT-9011] Tightest area (248.5, 46.7) (250.8, 49.0) um: 205% of what
    detailed routing can fill; 5.8% of the die is above 100%.

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-place-6
     - are_slice-place-7
   * - cells after synthesis
     - 32,577
     - 29,442
   * - worst setup slack, TNS (ps)
     - +22.9, 0
     - +33.5, 0
   * - worst hold, ideal clocks (ps)
     - +7.7
     - +13.1
   * - global routing overflow (tracks)
     - 48,941
     - 48,037
   * - cells, taps and SRAMs (um2)
     - 15,302 (54.5%)
     - 14,753 (54.4%)

``runs/are_slice_placed.png`` (``make slice-picture``) is drawn from this
run. Routing, the clock tree, hold with a tree and the fast corner were not
run.
