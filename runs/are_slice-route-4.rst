are_slice-route-4 and -5: hold repair held back by setup on global routes
=========================================================================

are_slice-route-4 took the constraints that cut setup into the scan inputs
and ``scan_en`` in the flow (commit 66bed4b), and read the constraints again
before the repair on global routes. are_slice-route-5 was the same without
that second reading. Both came out alike: on the global routes, setup read
-13 and -12 ps, hold -73 and -68 ps, and hold repair stopped early: the
layout tool reported that most ends lacked the setup slack for more padding.

Sign-off's slack check then found the input ports short of hold, with setup
to spare:

.. list-table::
   :header-rows: 1

   * - sign-off slack (ps)
     - are_slice-route-4
     - are_slice-route-5
   * - setup, func, SS
     - +48.9
     - +65.5
   * - hold, func, SS
     - -45.0 (661 endpoints)
     - -51.0 (733 endpoints)
   * - hold, func, FF
     - -23.6 (675 endpoints)
     - -29.1 (813 endpoints)

are_slice-route-3 had met hold only because its global-route setup was so
far off (-134.6 ps) that the repair no longer guarded it. Global routes read
setup 60 to 130 ps worse than sign-off's extraction, so hold repair there
now may take setup slack (``-allow_setup_violations``, are_slice-route-6).
The second reading of the constraints was dropped, since it changed nothing.
