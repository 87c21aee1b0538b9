are_slice-route-1: first clock tree and routing, with the port band
=================================================================

The trial netlist's slice (commit 77a89de RTL, 29,442 cells) went through the
clock tree and global routing for the first time. The SRAM clock pins were
moved behind buffers of their own, so that they hang on the register tree,
and setup and hold were repaired after the tree.

Two things failed. First, the tree put the port registers on the other side
of the mean arrival at each corner. The reference pin of the port budgets
sat at 371.8 ps at SS and 167.9 ps at FF, and a fill_data port register at
317.8 ps and 197.1 ps, so the inputs lost 54 ps of setup at SS and 29 ps of
hold at FF::

    clock network delay (propagated)   371.8   reference (SS)
    clock network delay (propagated)   317.8   fill_data_q[21] (SS)
                                        -55.3   slack (VIOLATED), setup
    clock network delay (propagated)   167.9   reference (FF)
    clock network delay (propagated)   197.1   fill_data_q[21] (FF)

Hold repair then put 5,689 to 8,584 buffers on the input ports, in chains,
and global routing overflowed along the west edge of the 21.6 um port band,
where the registers stood in a wall and both the port wires and the four
512-bit buses met them. The router put 6.5% of the die over capacity, up to
210% in the gcells at x = 248.5 to 250.8 um.

All the overflow was on the horizontal layers (M2 17,945, M4 17,993 and M6
16,387 tracks). A detailed route through that congestion had 164,904
violations after its first pass and was stopped.

The fix was to drop the band and let the placer keep the port registers
near their logic. The same netlist placed without it gave 2.0% of the die
over capacity at 107% at most (route estimate of an otherwise identical
placement), and its setup at placement still met (+8.2 ps, under ideal
clocks). Small leaf clusters (20 sinks, 20 um) were set for the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - with band
     - without band
   * - global routing, die over capacity
     - 6.5% (210% at most)
     - 2.0% (107%), placement estimate
   * - hold buffers after the tree
     - 5,689 to 8,584
     - see are_slice-route-2
