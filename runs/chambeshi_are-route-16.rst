chambeshi_are-route-16: a spine 40 um wider, as a trial
=======================================================

The plan's fallback for an overflowing spine is a wider one. This trial ran
``make layouts-top`` at commit 84a51fc in a separate checkout with one line
changed and not committed, ``set spine_width 180.0`` in
flow/chambeshi_are/geometry.tcl (140.0 committed), over the slice of
are_slice-signoff-7, with the fanout buffers of route-15. The die grows from
754.5 to 794.5 um wide. Synthesis to the end of global routing took 20
minutes.

.. list-table:: Region check
   :header-rows: 1

   * - region
     - route-15 (spine 140 um)
     - route-16 (spine 180 um)
   * - port edges
     - 68% to 84%
     - 68% to 84%
   * - strips beside slices 1, 2, 5
     - 127%, 142%, 198%
     - 125%, 139%, 185%
   * - strips beside slices 6, 7
     - 24%, 189%
     - 14%, 9%
   * - spine beside slices 5, 4, 1
     - 215%, 103%, 94%
     - 180%, 89%, 82%
   * - regions over 70%
     - 13 of 24
     - 8 of 24
   * - global overflow (tracks on gcell edges)
     - 203,776 on 113,371
     - 226,927 on 124,472
   * - worst slack at global route
     - -1,103.4 ps
     - -1,252.6 ps

The extra width clears the east slices' strips and brings the spine's cuts
down by 13% to 16%, less than the 29% of supply that it adds, and the foot of the spine
(180%) and the strips beside slices 1, 2 and 5 stay far over, and the
global overflow grows: the wider spine draws no wires away from the foot's
transmit ring and the north gate boxes. The change is not committed; the
foot and the gate boxes come first.

Not run: detailed routing, the slack check, sign-off.
