chambeshi_are-route-13: fanout buffers for the broadcasts
=========================================================

Route-12 left the strips beside the slices' port edges at 110% to 189% of
their supply. Each of ``fn``, ``fs``, ``r2`` and ``r3n`` drives the same
pins of two to six stacked slices, and the reading was that their Steiner
trees run from slice to slice along the strips. Commit be633db (with
704b8ef and c9acc19) gives every slice pin of those registers a buffer of
its own ahead of global placement: 9,086 BUFx2, fixed in a column 24 um wide
in the middle of the spine, each level with its pin. ``make layouts-top`` at
commit c9acc19, from global placement on, 33 minutes.

.. list-table:: Region check, route-12 against route-13
   :header-rows: 1

   * - region
     - route-12
     - route-13
   * - port edges of slices 0 to 4 and 6
     - 87% to 107%
     - 68% to 74%
   * - port edges of slices 5 and 7
     - 100%, 108%
     - 81%, 84%
   * - strips beside slices 0, 3, 4 and 6
     - 110% to 127%
     - 27% to 53%
   * - strips beside slices 1 and 2
     - 140%, 154%
     - 131%, 139%
   * - strips beside slices 5 and 7
     - 189%, 186%
     - 190%, 193%
   * - spine beside slices 5, 4, 3, 2, 1, 0
     - 203%, 124%, 88%, 82%, 78%, 39%
     - 204%, 102%, 80%, 83%, 97%, 42%
   * - band, east strip
     - 66%, 28%
     - 63%, 28%
   * - regions over 70%
     - 21 of 24
     - 13 of 24

The reading holds where nothing else crowds the edge: the port edges come
down to the plan's 69% and four strips to about half. The strips beside
slices 1 and 2 hold the north chain's gates and ``a_n`` and ``w_n`` boxes,
and those beside slices 5 and 7 the foot of the spine with the transmit
ring, so they barely moved.

The column costs more than it saves elsewhere. The global routes overflow
by 246,230 tracks on 137,622 gcell edges (route-12: 124,627 on 88,864), and
the global route's own timing reads -1,601.5 ps (route-12: -441.0 ps). The
2,288 nets from the four registers to their buffers now run vertically
through a column 24 um wide, and the buffers are fixed and kept from
resizing. The next try
spreads the buffers over the spine's middle 90 um and lets repair size them.

Not run: detailed routing (the region check stops the flow), the slack
check, sign-off.
