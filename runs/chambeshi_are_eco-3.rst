chambeshi_are_eco-3: the ECO revision rebuilt on route-24
=========================================================

``make eco-revision`` at commit a119a4e rebuilt the revision of the NIC
floorplan on route-24: the ``mac_rx`` pins moved to the south edge's east
half, one round of sizing against the tighter MAC budgets, the hold stage,
and the count of touched instances. ``signoff run
signoff/chambeshi_are_eco.toml --only slack,electrical,parasitics,frozen``
then judged it::

    ECO: touched 1496 of the base's 112050 instances (1.34%): 600 added,
         0 removed, 896 resized, 0 moved
    fail setup/func/SS: -0.072937 ns (at least 0), mac_tx_tready to
         u_tx_queue.u_out_gate.u_icg/ENA; 2 of 52828 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are_eco-2 (on route-22)
     - chambeshi_are_eco-3 (on route-24)
   * - instances touched
     - 1,855 of 109,894 (1.69%)
     - 1,496 of 112,050 (1.34%)
   * - setup at SS
     - -63.0 ps on 4 endpoints
     - -72.9 ps on 2 endpoints, the same clock gate enable
   * - hold
     - +5.0 ps
     - +1.3 ps
   * - slew
     - met
     - the base's two misses (0.350 and 0.346 ns)
   * - frozen
     - pin_order failed at ``writeback_tdata[104]``
     - passes

The clock gate's enable is budgeted from the registers' clock, while its
own clock pin stands on the frozen tree about 270 ps ahead of the gated
branch, so the miss stays where it was. Not run on this revision: rtl,
equivalence, routing, LVS, DRC and the views.
