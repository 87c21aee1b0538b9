chambeshi_are-route-21: the spine 20 um wider, as a trial
=========================================================

The plan's fallback for a full spine is 20 um more width. Route-20's
checkout with ``set spine_width 160.0`` in flow/chambeshi_are/geometry.tcl
(not committed) ran to global routing. Its first attempt reused route-19's
routes, since the netlist had not changed and the stock flow redid only the
region check; the run was started again from an empty build.

.. list-table:: Region check
   :header-rows: 1

   * - region
     - route-20 (140 um)
     - route-21 (160 um)
   * - spine beside slices 5, 4, 1
     - 97%, 92%, 94%
     - 85%, 78%, 88%
   * - strips beside slices 1, 5, 7
     - 71%, 77%, 80%
     - 69%, 59%, 39%
   * - regions over 70%
     - 9 of 24
     - 3 of 24
   * - global overflow (tracks on gcell edges)
     - 18,491 on 16,431
     - 23,601 on 21,649
   * - worst slack after repair
     - -57.6 ps
     - -67.7 ps

The wider spine takes every region within its whole supply with a margin of
12% or more, against 3% at 140 um, for 12,500 um2 more die. Route-20 had
already routed at 140 um, so the spine stays 140 um wide.
