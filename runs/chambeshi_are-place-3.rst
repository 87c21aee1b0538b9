chambeshi_are-place-3: stock estimates, and a setup repair tried on the placement
=================================================================================

This run went back to the stock wire estimates and kept the rows one row
clear of the north and south edges. In chambeshi_are-place-1 the bottom row's
rail lay on the south edge, and the grid's straps reached 9 nm past the die.
The slices now stand from y = 0.384 um, the die is 702.972 x 626.67 um and
the notch starts at (351.486, 313.47). The top's netlist came from newer RTL
(37,792 cells, 14,985 registers).

The worst path is again a bus from a slice into the transmit queue, and
again a repair buffer far from its load sets most of its delay::

    Fanout    Cap   Slew  Delay   Time   Description
         1   56.8   26.9   68.4  247.2 ^ load_slew48429/Y (BUFx24_ASAP7_75t_SL)
         1   55.9  400.0 1342.6 1589.8 ^ rebuffer35505/Y (BUFx2_ASAP7_75t_R)
         1    9.7   64.9  678.3 2268.1 ^ rebuffer14750/Y (BUFx3_ASAP7_75t_L)
    ...
    -2238.0   slack (VIOLATED)

The stock flow repairs setup only after the clock tree. As a trial, the
slice's setup repair step (repair_timing, then legalization) was run on this
placement in a session of its own. It took 40 s, removed 20,134 buffers, and
brought the worst slack to -668.7 ps. The paths left are the scheduler's
threshold compare (16 levels in 132 um), the transmit queue's read
multiplexer (20 levels over 368 um) and the slice-to-queue buses over 660 to
844 um. The repair step therefore joined the top's flow (chambeshi_are-place-4).

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-3
     - after the setup repair trial
   * - WNS, TNS (ps)
     - -2,238.0, -7,320,484.7
     - -668.7, -1,888,460.3
   * - worst hold, ideal clocks (ps)
     - 13.1
     - 12.9
   * - global placement overflow
     - 0.0997
     - 0.0997
   * - cells (buffers)
     - 109,975 (72,186)
     - 90,418 (52,052)
   * - cells, taps and slices (um2)
     - 246,519 (56%)
     - 244,461 (55.5%)

The slices' timing view was written from the slice's floorplan, not its
placement, so their port arcs are estimates. Nothing was routed.
