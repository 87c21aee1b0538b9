chambeshi_are-flat-4: flat timing of route-11
=============================================

``make flat-timing`` on route-11 after its hold stage: the top's final
netlist and extraction from chambeshi_are-signoff-13 and the slice's from
are_slice-signoff-5, one session a mode and corner on four threads, 57
minutes beside the top's sign-off. It is the first routed top with the
clock trunk of chambeshi_are-cts-1::

    mode   corner  setup WNS (TNS)    hold WNS (TNS)  core skew  SRAM spread  boundary
    func   SS      -80.88 (-2409.90)  18.70 (0.00)    83.68      44.35        54.27
    func   FF      -                  1.00 (0.00)     71.77      32.55        59.37
    shift  SS      4550.10 (0.00)     26.00 (0.00)    -          -            -
    shift  FF      -                  5.54 (0.00)     -          -            -

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (chambeshi_are-flat-3)
     - route-11
   * - setup at SS
     - -173.8 ps
     - -80.9 ps
   * - hold, worst of SS and FF
     - +3.8 ps
     - +1.0 ps
   * - core skew at SS, FF (limit 100 ps)
     - 73.0, 61.1 ps
     - 83.7, 71.8 ps
   * - boundary skew at SS, FF (limit 25 ps)
     - 47.8, 39.8 ps
     - 54.3, 59.4 ps

Setup and hold agree with sign-off's reading through the slice's views
(-81.7 ps, hold met). The boundary skew is worse than route-7's, on every
slice: the trunk's balance at the tree stage (18.9 and 23.8 ps,
chambeshi_are-cts-1) did not survive routing and the hold stage. At SS the
top's boundary registers of the ingest, status and scheduler paths arrive
40 to 54 ps before the slice's port registers (``u_ingest.fill_valid[1]`` at
710.7 ps against the slice's ``fill_valid_q`` at 764.9 ps), while the merge
registers arrive 35 to 40 ps after theirs (``u_tx_merge.south_beat[537]`` at
769.0 ps against ``tx_next[9]`` at 729.4 ps). One register tree cannot sit
within 25 ps of both, since the slice's own port registers spread over about
35 ps.

The check also fails on 140 drivers without parasitics in every session,
the unread AHB-Lite inputs and other ports with no wire, as on route-7.
