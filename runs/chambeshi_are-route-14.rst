chambeshi_are-route-14: fanout buffers spread and freed
=======================================================

Route-13's fanout buffers cleared four strips and the port edges but sat in
a column 24 um wide, fixed and kept from resizing, and the global overflow
doubled. This run (commits dfed4f4 and f0b3765, ``make layouts-top`` from
global placement, 17 minutes) spread the
9,086 buffers over the middle 90 um of the spine and freed them for repair
after global placement.

Timing repair then removed all but 586 of them (``Removed 4375 buffers`` in
one pass among others), since a buffer that drives a single pin a few tens
of um away gains nothing by its own measure. With the broadcasts back, the
region check read as on route-12: 21 of 24 regions over 70%, strips at 112%
to 197%, port edges at 86% to 106%, the spine beside slice 5 at 206%. The
global routes overflow by 138,421 tracks on 92,176 gcell edges, and the
global route's timing reads -1,435.8 ps.

The buffers are kept fixed and untouched through the whole flow again, now
spread over 90 um (chambeshi_are-route-15). Not run: detailed routing, the
slack check, sign-off.
