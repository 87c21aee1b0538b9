are_slice-route-3: hold repaired on the global routes
=====================================================

The RTL of commit e358a69 (a retransmission is cancelled while its reply is
matched) with hold repaired after global routing instead of after the tree.
After the tree only setup is repaired, with the HB delay cells barred. On
the global routes setup is repaired first, and then hold with the delay
cells freed, so that the padding counts the real port wires.

The hold buffers moved rather than grew: 2,608 after the tree and 3,460 on
the global routes in are_slice-route-2, 198 and 6,455 here (the 198 come
from the setup repair after the tree, which keeps hold where it was). The
slice again routed with no violation. ``signoff run --only slack`` on this layout passed
all 36 items, with little to spare:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - are_slice-route-2
     - are_slice-route-3
   * - setup, func, SS
     - met
     - +0.9
   * - hold, func, SS
     - -3.9 (3 endpoints)
     - +6.9
   * - hold, func, FF
     - met
     - +1.8

The flow's own final report read -117.1 ps of setup on this layout, against
+0.9 ps at sign-off: its global-route and crosstalk estimates are far more
pessimistic than sign-off's extraction, so flow figures only rank runs.
