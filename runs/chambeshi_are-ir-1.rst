chambeshi_are-ir-1: denser M7 over the slices, judged on route-7's placement
============================================================================

chambeshi_are-signoff-5 put about half of the top's worst drop (24.2 mV on
VDD) in the few um of each slice's M6 pins between the top's M7 straps and
the nodes where the analysis feeds the slice's current: the pins' two ends
and the node under the slice's centre. Two grids with M7 straps over the
slices every 5.4 um a rail, starting at each slice's edge, were judged
before any layout was built again:

1. ``add_pdn_stripe -grid slices -layer M7 -width 0.544 -pitch 5.4 -offset
   0.3`` in flow/chambeshi_are/grid.tcl (VDD at the slice's edge and every
   5.4 um, VSS half way between).
2. The same with ``-spacing 0.2``, so that each VSS strap runs 0.2 um beside
   its VDD strap, and both rails reach the slice's two edges and its centre.

For each, the top's floorplan stage was run with the changed grid (ORFS's
floorplan steps on route-7's netlist), scripts/grid_trial_def.py put that
floorplan's SPECIALNETS into route-7's routed DEF after its ECO, and
``signoff run signoff/chambeshi_are.toml -D work=build/flow/top9h --only ir``
(top8h for the first) read it. The special wires of such a DEF cross the
routed M7 signals, so this judges the drop alone.

.. list-table::
   :header-rows: 1

   * - grid over the slices
     - drop VDD
     - drop VSS
   * - M7 every 10.8 um a rail (route-7, chambeshi_are-signoff-5)
     - 3.46%, 24.2 mV at slice 0
     - 3.28%, 23.0 mV at slice 7
   * - 1: every 5.4 um, VDD at the edge
     - 1.92%, 13.4 mV at slice 0
     - 2.68%, 18.7 mV at slice 7
   * - 2: every 5.4 um, both rails at the edges and the centre
     - 1.92%, 13.4 mV at slice 0 (met)
     - 1.77%, 12.4 mV at slice 7 (met)

The first grid was also laid out whole (route-8, ``make final-top`` with it,
stopped in detailed routing). Global routing overflowed as route-7's did
(109,703 tracks on 94,386 gcell edges against 105,908 on 91,857), but the
detailed router began its second round with 257,859 violations, where
route-7 had 74,934: the extra straps and their via arrays stand in the M7
tracks over the slices' port edges, where every port wire reaches its pin.
So the grid of route-7 stays in flow/chambeshi_are/grid.tcl. The second
grid meets the 2% on both rails in sign-off's ir check (build/signoff/top9h:
both drop items pass), but it has the same M7 density, with straps at the
port edges too, and has not been laid out. The next layout keeps the
second grid's straps at each slice's far edge and over its middle, and the
pitch of route-7 over the last 20 um or so before the port edge, and is
judged at detailed routing as well as by its drop.
