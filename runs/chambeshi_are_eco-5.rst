chambeshi_are_eco-5: the ECO revision rebuilt on route-26
=========================================================

``make eco-revision ECO_BEFORE_REUSE=1`` at commit c835e85 rebuilt the
revision of the NIC floorplan on route-26: the ``mac_rx`` pins moved to the
south edge's east half, one round of sizing against the tighter MAC
budgets, the hold stage, the knot stage (new at this commit; it found no
short) and the count of touched instances. Its starting extraction is the
slack run of route-26 at the revision's budgets (build/signoff/eco_before,
made by the first build on this base, chambeshi_are_eco-4, which had copied
a stray database; see chambeshi_are-route-26)::

    ECO before: whole design slow setup -76.6 ps (TNS -2839.3), hold 7.6 ps
    ECO pins: whole design slow setup -112.4 ps (TNS -13404.0), hold 5.9 ps
    ECO repair1: whole design slow setup -78.3 ps (TNS -1546.6), hold 5.9 ps
    Hold ECO: 2 cells inserted, 2 endpoints left
    Knot ECO: 0 markers between wires left, from 0
    ECO: touched 1403 of the base's 112050 instances (1.25%): 599 added,
         0 removed, 804 resized, 0 moved

``signoff run signoff/chambeshi_are_eco.toml --only
slack,electrical,frozen,rtl,lvs,routing --out
build/signoff/chambeshi_are_eco -j 9`` then judged it, beside the base's
flat timing and views:

.. list-table::
   :header-rows: 1

   * - check
     - chambeshi_are_eco-3 (on route-24)
     - chambeshi_are_eco-5 (on route-26)
   * - slack
     - setup -72.9 ps on 2 endpoints, hold +1.3 ps
     - setup -76.4 ps on 3 endpoints (TNS -0.09 ns): ``mac_tx_tready`` into
       ``u_tx_queue.u_out_gate``'s enable, ``out_data_n[204]`` -9.3 ps and
       ``out_data_n[197]`` -3.4 ps; hold +1.0 ps at FF
   * - electrical
     - the base's two slew misses
     - passes
   * - frozen
     - passes
     - passes
   * - rtl
     - not run
     - passes
   * - LVS
     - not run
     - passes
   * - routing
     - not run
     - passes

The electrical and rtl rows of signoff/pending had nothing left under them
and are gone. The run's own verdict, SIGNOFF FAIL, counts those two rows
as failures, since they were still in the list when it started. The clock gate's enable is budgeted from the registers' mean
clock, while its own clock pin stands on the frozen tree about 180 ps ahead
of the gated branch, so the miss stays where it was. Not run on this
revision: DRC, equiv, the other checks and a whole run.
