are_slice-place-1: first placement, block-queue banks in one row
=================================================================

The first netlist of the slice (32,528 cells, 13,601 um2 with the SRAMs)
was placed in a core of 279.288 by 100.440 um, sized for 52% with the scan
flops counted. All seven SRAMs were turned MY, pins east. The four
block-queue banks stood side by side at the west end, 4.32 um apart, so the
rows between them were cut away entirely by the halos. The halo is 4.32 um
east and west, which keeps the strip in front of the pins free of cells,
and 2.16 um north and south. A first try kept that strip free with a hard
placement blockage instead, which covered the row end caps and failed the
legality check (DPL-0033).

Timing at the slow corner under ideal clocks, before any setup repair,
missed on one endpoint only, a write-data pin of the second bank::

    slack    end                                        start                              launch   logic    wire buf distance  length
    -141.8   u_block_queue.g_part[1].u_ram/wd_in[21]    block_write_data[149]$_DFF_P_/CLK    84.0    69.1   436.2   3  178.18  363.61

The register that feeds the pin stood 178 um away, and its wire ran twice
that length, because the only rows near the bank were those north of the
row of banks. With no room in front of the pins, the write-data registers
and their buffers could not come close to the SRAM. The fix is run 2: the
banks stand in pairs that face a channel of rows.

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-place-1
   * - WNS, TNS (ps)
     - -141.8, -141.8
   * - worst hold, ideal clocks (ps)
     - -2.5
   * - global placement overflow
     - 0.0991
   * - cells, taps and SRAMs (um2)
     - 15,268 (54.4% of the core)

Not checked: routing, the clock tree and hold with a real tree. The
floorplan check flagged that the banks' pins face no rows, once that rule
was added.
