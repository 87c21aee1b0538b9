are_slice-place-5: congestion of the placement, five variants
==============================================================

Run 4 met setup, but a global routing of its placement (``make
slice-route-estimate``, M2 to M6 at the platform's adjustment of 0.25)
overflowed by 64,708 tracks, with 17.1% of the die above what detailed
routing can fill. The worst spots were the west edge of the port band
(x 240 to 280 um), the last bank of the block queue (x 100 to 120) and the
two receive buffers (x 160 to 180)::

    [INFO GRT-9011] Tightest area (258.8, 2.3) (261.1, 4.6) um: 209% of what detailed
    routing can fill; 17.1% of the die is above 100%.

All of the block queue's wires run east to the port edge, and over a bank
only M6 (and the rows above the banks) can carry them. Counted by pins,
the facing pairs send every bank's wires over the east bank of its pair,
so some 1,068 wires pass over the last bank, against 801 when all banks
face east. The
pin order put fill and transmit, the block queue's way in and way out,
both in the south half of the edge, so over 1,000 long wires left the port
band there.

Five variants were placed and routed globally, each from the floorplan on
the same netlist (5b and 5c with a 43.2 um port band):

.. list-table::
   :header-rows: 1

   * - run
     - change from run 4
     - setup (ps)
     - overflow (tracks)
     - die over 100%
   * - are_slice-place-4
     - none
     - +12.4
     - 64,708
     - 17.1%
   * - are_slice-place-5b
     - port band 43.2 um deep
     - -59.7
     - 83,828
     - 22.6%
   * - are_slice-place-5c
     - banks all MY, a row channel east of each of the first three, band 43.2 um
     - -177.1
     - 131,630
     - 36.1%
   * - are_slice-place-5d
     - fill and receive in the south half, transmit and write-back in the north
     - -57.8
     - 57,942
     - 13.7%
   * - are_slice-place-5e
     - as 5d, banks all MY in one row, 4.32 um apart
     - +19.1
     - 50,280
     - 6.3%
   * - are_slice-place-5f
     - as 5e, placement density 0.50
     - +12.9
     - 56,134
     - 9.9%

Variant 5e takes both changes, and its overflow lies almost only at the
west edge of the port band (4,757 of 5,106 congested gcell edges at x over
240 um). It became the flow: the banks stand in one row, all MY, and the
pin order splits the block queue's two directions between the halves of
the edge. The write-data path that run 1 missed meets after the setup
repair. A deeper port band and a lower density both made congestion
worse.

Setup is the placement's after the setup repair, at the slow corner under
ideal clocks. The global routing is an estimate only: no detailed routing
was run, and the remaining overflow at the port band is open.
