chambeshi_are-signoff-5: sign-off timing, clocks and IR of route-7
==================================================================

``signoff run signoff/chambeshi_are.toml -D work=build/flow/top7 --only
parasitics,slack,electrical,ir,clocks -j 4`` on chambeshi_are-route-7 (the
layout margins for hold and the M8/M9 mesh, commit a53aad6), from 01:32 to
03:47, beside the whole run of route-6 and the runs below. Output in
build/signoff/top7.

Results::

    OPEN  electrical   slew/func/SS and shift/SS: 18 pins over; worst
                       _096394_/A 0.3799 ns (at most 0.32)
    OPEN  parasitics   6 of 138381 loaded nets have no or partial parasitics
    OPEN  slack        44 of 45 items passed
      setup/func/SS:   -0.19305 ns, mac_tx_tready to u_tx_queue.count[3]/D;
                       299 of 69714 endpoints, TNS -14.27 ns
    FAIL  clocks       16 of 17 items passed: every clock item passes, and
                       the pending row must go
    OPEN  ir           drop/VDD: 3.461 %, 24.2 mV at g_slice[0].u_slice
                       drop/VSS: 3.2806 %, 23 mV at g_slice[7].u_slice

.. list-table::
   :header-rows: 1

   * - figure
     - route-6 (chambeshi_are-signoff-3, -4)
     - route-7 (this run)
   * - setup, func SS
     - -168.3 ps, 116 endpoints, TNS -4.54 ns
     - -193.1 ps, 299 endpoints, TNS -14.27 ns
   * - hold, func FF / TT
     - -12.2 ps / -7.8 ps
     - +8.1 ps / +14.5 ps
   * - hold, shift SS / FF
     - -13.6 ps / -19.8 ps
     - +55.7 ps / +3.7 ps
   * - pins over the slew limit at SS, worst
     - 45, 0.612 ns
     - 18, 0.380 ns
   * - static drop VDD / VSS (2% at most)
     - 3.88% / 3.89% (route-3, chambeshi_are-signoff-2)
     - 3.46% / 3.28%

The layout margins did what they were for: every hold item passes, in both
modes and at every corner. They cost setup: the extra padding on the input
ports and the crossings lies on paths that were already short of setup at
SS, and 183 more endpoints miss. Chambeshi_are-signoff-6 takes this layout
through the threshold ECO.

The mesh took the drop from 3.88% to 3.46%, not under 2%. The analysis
reads every standard cell within about 2 mV of the supply; the worst nodes
are the slices'. In the solver's current file (ir/VDD.current.csv), each
slice's current enters its M6 pins at a few nodes: the pins' two ends and
the node under the slice's centre (x = 136.107 um for slice 0). The top's M7
straps, 10.8 um apart a rail, meet those pins 3.8 um and 7 um from the
centre node and 2.7 um and 10.3 um from the ends. In slice 0 the M6 pieces
beside the centre carry 2.4 and 1.5 mA a pin, and the piece to the west end
3.5 mA, across 0.288 um of M6 at 0.38 ohm a square: about 12 mV of the
24.2 mV lies in those few um of M6. chambeshi_are-ir-1 tries M7 straps over
the slices every 5.4 um a rail, starting at each slice's edge.
