chambeshi_are_eco-6 to eco-8: the ECO revision on route-28 to route-30
=====================================================================

``make eco-revision ECO_BEFORE=build/signoff/eco_before_rNN
ECO_BEFORE_REUSE=1``, where the starting extraction is a copy of the base
sign-off run's own (chambeshi_are-signoff-18 to -20 extract the same
database that the revision copies; the timing at the revision's budgets is
the ECO session's own). eco-6 (route-28) and eco-7 (route-29) were built and
not signed off, since their base changed under them; eco-7 and eco-8 run the
hold stage in scan shift mode too (commit 5d99a83). eco-8, on route-30::

    ECO before: whole design slow setup -63.0 ps (TNS -343.3), hold 8.1 ps
    ECO pins: whole design slow setup -75.1 ps (TNS -11040.7), hold 3.5 ps
    ECO repair1: whole design slow setup -59.7 ps (TNS -133.7), hold 3.5 ps
    Hold ECO: 1 cells inserted, 0 endpoints left (functional)
    Hold ECO: 2 cells inserted, 0 endpoints left (scan shift)
    Knot ECO: 0 markers between wires left, from 0
    ECO: touched 1085 of the base's 109942 instances (0.99%): 600 added,
         0 removed, 485 resized, 0 moved

A second sizing round (``ECO_ROUNDS=2`` in a folder of its own) sized
nothing more and read the same -59.7 ps; the revision keeps one round.

``signoff run signoff/chambeshi_are_eco.toml --only
slack,frozen,rtl,electrical,clocks,lvs --out build/signoff/chambeshi_are_eco
-j 11``, after the base's sign-off, beside CI:

.. list-table::
   :header-rows: 1

   * - check
     - chambeshi_are_eco-5 (route-26)
     - chambeshi_are_eco-8 (route-30)
   * - slack
     - open: setup -76.4 ps at SS on 3 endpoints (TNS -0.09 ns); hold +1.0
       ps
     - open: setup -65.4 ps at SS on 14 endpoints (TNS -0.12 ns):
       ``mac_tx_tready`` into ``u_tx_queue.u_out_gate``'s clock gate enable
       at the 460 ps budget, and ``mac_rx_tdata`` inputs into
       ``u_receive.r0_data`` on the moved pins (worst bit 98, -15.8 ps,
       which the ECO session read +3.7 ps on its own extraction); hold
       +5.0 ps at FF in both modes
   * - frozen, rtl, electrical
     - pass
     - pass
   * - clocks
     - not run
     - pass: port skew 36.5 ps at SS
   * - lvs
     - pass
     - pass
   * - routing, DRC, IR and the rest
     - routing pass; the rest not run
     - not run: the base's whole run and this one would not both end
       within the stop

The gate's miss is the one that chambeshi_are_eco-2, -3 and -5 met at the
same gate (63.0, 72.9 and 76.4 ps): the budget counts from the port
registers' mean clock, while the gate's clock pin stands on the frozen tree
ahead of the gated branch that it drives, and the path inside the top is
only the input buffer, one buffer and one OA21.
