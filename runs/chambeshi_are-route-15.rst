chambeshi_are-route-15: fanout buffers spread and kept
======================================================

The 9,086 fanout buffers of route-13, spread over the middle 90 um of the
spine (commit f0b3765) and kept fixed and untouched through the flow
(commit 8924a53). ``make layouts-top`` from global placement, 20 minutes.

.. list-table:: Region check
   :header-rows: 1

   * - region
     - route-12 (no buffers)
     - route-13 (24 um column)
     - route-15 (90 um)
   * - port edges
     - 87% to 108%
     - 68% to 84%
     - 68% to 84%
   * - strips beside slices 0, 3, 4, 6
     - 110% to 127%
     - 27% to 53%
     - 24% to 53%
   * - strips beside slices 1, 2
     - 140%, 154%
     - 131%, 139%
     - 127%, 142%
   * - strips beside slices 5, 7
     - 189%, 186%
     - 190%, 193%
     - 198%, 189%
   * - spine beside slices 5, 4, 1
     - 203%, 124%, 78%
     - 204%, 102%, 97%
     - 215%, 103%, 94%
   * - regions over 70%
     - 21 of 24
     - 13 of 24
     - 13 of 24
   * - global overflow (tracks on gcell edges)
     - 124,627 on 88,864
     - 246,230 on 137,622
     - 203,776 on 113,371
   * - worst slack at global route
     - -441.0 ps
     - -1,601.5 ps
     - -1,103.4 ps

Spreading the buffers took a sixth off route-13's overflow and a third off
its timing miss, but both remain worse than without buffers, and the
regions that fail are the same: the strips beside slices 1 and 2 with the
north chain's gate boxes, and the foot of the spine with the transmit ring,
``a_s``, ``a_q`` and the gates of slices 5 and 7 (215%). The buffers are
kept in the flow, since the region check, which decides whether detailed
routing starts, improves from 21 to 13 failing regions; the foot and the
north gate boxes are the next work, and the buffers' timing with them.

Not run: detailed routing (the region check stops the flow), the slack
check, sign-off.
