chambeshi_are-route-24: the top with the ready-late scheduler
==============================================================

``make layouts-top`` at commit c863589 laid the top out over
are_slice-route-10's first views, with the batch request's ready taken out
of the scheduler's ask. The slice views were written again after the
slice's slew ECO, and the slew ECO (``make electrical-top``) and the hold
stage then ran at commit 6f95464.

.. list-table::
   :header-rows: 1

   * - figure
     - route-23
     - route-24
   * - region check, spine beside slices 5 and 1
     - 100%, 98%
     - 97%, 97%
   * - detailed routing
     - 7 and the notch's 2,254
     - 2 and the notch's 2,254, no open net
   * - pre-ECO sign-off slack
     - setup -79.4 ps, hold -42.3 ps
     - setup -115.7 ps (236 endpoints, the transmit ring's read into the
       port register, behind hold cells), hold -13.6 ps
   * - threshold ECO, hold stage
     - 1,715 swaps, 411 cells
     - 874 swaps, 71 cells
   * - slack and slew after both
     - setup -39.8 ps, 4 slew misses
     - setup +9.9 ps, hold +5.5 ps, 2 slew misses (0.340 and 0.329 ns)
   * - slew ECO, hold stage again
     -
     - 28 cells added and 16 resized, 78 nets routed again in 3 passes
       (37 violations left); hold stage 1 cell (21 left)

The whole sign-off of this layout is chambeshi_are-signoff-16. Its LVS
found 11 shorts, which the two ECO stages' short routing left. Route-25
repeats those two stages on route-24's threshold-ECO database with 12
passes each (commit c3d38ad): detailed routing then ends at the notch's
items and 2 others, as the full route did, and sign-off's checks of slack,
electrical and LVS on it (``-D work=build/flow/chambeshi_are_r25``) read
setup +9.9 ps, hold +5.5 ps, the same two slew misses, and 2 shorts
(``_001292_`` to ``net65124``, ``_001448_`` to ``net46972``), the full
route's two violations. A second slew pass on
sign-off's extraction of route-24, in a copy (chambeshi_are_slew2: 6 cells
added and 8 resized), read setup +9.9 ps, hold +5.5 ps and no slew miss,
with slack and electrical only.
