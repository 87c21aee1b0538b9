chambeshi_are_eco-2: the ECO revision on the revised top
=========================================================

``make eco-revision`` on route-22 at commit b169c78, then ``signoff run
signoff/chambeshi_are_eco.toml --only slack,electrical,parasitics,frozen``.
The script's own estimates, on sign-off's extraction of the base:

.. list-table:: Worst setup at SS by group, the ECO's estimates
   :header-rows: 1

   * - group
     - base at the new budgets
     - pins moved
     - after sizing
   * - mac_rx inputs (445 ps)
     - -73.1 ps, 84 endpoints
     - -155.2 ps, 534 endpoints
     - -8.8 ps, 2 endpoints
   * - mac_tx_tready (460 ps)
     - -62.4 ps, 2 endpoints
     - -63.8 ps
     - -63.8 ps, 1 endpoint
   * - mac_tx outputs (460 ps)
     - -75.2 ps, 5 endpoints
     - -85.3 ps
     - +12.6 ps

The ECO touched 1,855 of the base's 109,894 instances (1.69%): 597 added,
1,258 resized, none removed or moved; the hold stage after it added none.
Sign-off read setup -63.0 ps at SS on 4 endpoints (TNS -0.08 ns), worst
``mac_tx_tready`` into ``u_tx_queue.u_out_gate``'s enable, hold +5.0 ps,
electrical and parasitics passing. The budget counts from the registers'
clock, 761 ps into the tree, while the gate's clock pin stands at 488 ps
on the frozen tree, and the path inside the top is the input buffer and one
OA21 (117 ps). ``frozen`` failed on the pin order of writeback_tdata[104],
which the except list then named (commit a7c6435) and which has not run
again.

Not run: rtl, equiv, routing, DRC and the other checks, and the revision's
views.
