chambeshi_are-route-7: layout margins for hold, and a mesh of M8 and M9
======================================================================

``make final-top TOP_BUILD=build/flow/top7`` from synthesis, with the
scripts of commit a53aad6 (six threads, 70 minutes, beside the whole
sign-off run of route-6). Against chambeshi_are-route-6 it changes two
things, each from a miss of chambeshi_are-signoff-2 or -3:

- Hold that the flow did not see. In the layout only
  (``SDC_LAYOUT_MARGINS``, set in config.mk), the functional SDC gives the
  core-clock inputs a minimum input delay of -20 ps, where ingest_tdata had
  missed hold by 12.2 ps at FF, and the crossings between clk and hclk a
  minimum delay of 25 ps over the capturing clock, which is shift mode's
  hold check, missed by up to 19.8 ps.
- The upper grid. One 1.6 um M9 strap a rail every 50 um carried each
  bump's current 25 um along one strap at 0.4 ohm a square; M9 now has a
  2 um strap of each rail every 10 um, and M8 keeps its pitch at 2 um.
  The bumps stay where they were (138 a rail, 50 um apart).

.. list-table::
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - layout tool after repair on global routes: setup / hold
     - -185.3 ps / +6.3 ps
     - -184.6 ps / -4.2 ps; TNS -25.5 ns
   * - hold cells in the final layout (instances hold*)
     - 15,347
     - 11,870
   * - cells (without fill, decaps and taps), SLVT share
     - 127,414, 8.5%
     - 127,662, 8.6%
   * - detailed-routing violations after five rounds
     - 32,526
     - 25,740
   * - nets without full parasitics (sign-off)
     - 8
     - 6

The violations stay where they were: 10,062 of them in the 25 um square
beside slice 1's port edge at (275, 450) um, where the north merge gathers
slices 0 to 2, and 3,024 at (325, 75) um, beside the transmit port strip.
That square holds 1,694 cells, 766 of them eight-input AO332 multiplexers of
the merge, but only about 11% of its area in cells: the fault is the
vertical wires of slices 0 and 2 coming to slice 1's row, most on M3 and
M5, which placement padding would not move (design review T3, T4).

Sign-off's reading of this layout is chambeshi_are-signoff-5, and of its
threshold ECO chambeshi_are-signoff-6.
