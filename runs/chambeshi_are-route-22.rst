chambeshi_are-route-22: the revised top, routed
===============================================

``make layouts-top`` at commit 260b70d, over the slice of are_slice-signoff-7:
synthesis to global routing as in route-20 (the same netlist gave the same
routes), the region check at its new limit, twelve passes of detailed routing,
the threshold ECO and the hold stage. Synthesis to the hold stage took about
60 minutes, of which the pre-ECO slack check took 20.

.. list-table:: Layout
   :header-rows: 1

   * - figure
     - route-11 (before the revision)
     - route-22
   * - region check
     - not run
     - every region within its supply; spine beside slices 5, 4, 1 at 97%,
       92%, 94%
   * - global overflow (tracks on gcell edges)
     - 
     - 18,491 on 16,431
   * - detailed routing
     - 25,263 violations
     - 1 after twelve passes (8.8 minutes), no open net, and 2,254 between
       the ingest and write-back pins and the die's notch
   * - pre-ECO sign-off slack (chambeshi_are_pre_eco)
     - 
     - setup +2.7 ps, hold -7.2 ps
   * - threshold ECO
     - 1,548 swaps
     - 2 swaps
   * - hold stage
     - 16 cells
     - 27 cells, fast corner -7.1 to +2.6 ps

The notch's items are the router's own: it takes the die's notch for an
obstruction beside the pins that stand on its faces (``DRT-9950 ... No wire
mends them``). Sign-off's routing check on route-20's layout, which has the
same pins, found none of them.
