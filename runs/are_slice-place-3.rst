are_slice-place-3: port band and setup repair on the placement
==============================================================

Run 2 placed the port registers far from their pins. Here the 2,353
registers behind the data ports form a group in a region 21.6 um deep along
the east edge (other cells may stand there too), and the placement is
followed by a setup repair under ideal clocks, then legalization. Hold
repair is left to the clock tree step.

Before the repair the placement missed 1,055 endpoints by up to 340 ps. The
repair sized 37,259 cells (25,401 of them threshold swaps), took out 1,870
buffers and put in 1,725, and rebuilt 284 cones::

    Iter | Removed | Resized | Inserted | ... |   WNS    |    TNS     | Viol | Worst
       0 |       0 |       0 |        0 | ... | -340.314 |   -89385.9 | 1055 | g_unit[12].u_unit.inflight[1]
    final|    1870 |   37259 |     1725 | ... |  -10.603 |      -10.6 |    1 | wb_offer

One endpoint still misses, the write-back offer output, by 3.4 ps. Its
register stands 27 um from the pin, and the wire takes twice that::

    slack    end        start                      launch  logic   wire buf distance  length
    -3.4     wb_offer   wb_offer$_SDFF_PP0_/CLK     123.8    9.8   97.4   1   27.22   59.92

The repair's own table reads slack with its margins, so its last row
(-10.6 ps) is lower than the timing of the legalized placement. SLVT cells
are 11.9% of all cells (LVT 27.4%, RVT 60.6%). The eight scan chains hold
1,180 or 1,181 flops each.

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-place-2
     - are_slice-place-3
   * - WNS, TNS (ps)
     - -369.4, -116,107.9
     - -3.4, -3.4
   * - worst hold, ideal clocks (ps)
     - -2.4
     - -1.9
   * - global placement overflow
     - 0.0981
     - 0.0980
   * - cells, taps and SRAMs (um2)
     - 15,425 (55.0%)
     - 15,362 (54.8%)

Timing here is the placement estimate at the slow corner with 5% derates and
27 ps of setup uncertainty, under ideal clocks and the layout tool's
sign-off aim. Nothing was routed, and the clock tree, hold and the fast
corner were not looked at.
