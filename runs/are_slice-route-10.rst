are_slice-route-10: an M5 pair at the port edge, and a slew ECO
===============================================================

``make layouts-slice`` at commit 55dfaf4 (RTL of c863589) laid the slice out again from its
power grid onward, with one more M5 pair 0.83 um inside the core's east
edge (are_slice-signoff-8 had read 1.10% on VSS past the last pair). The
slack check after the threshold ECO passed, and the electrical check missed
on one pin::

    fail slew/func/SS: 1 pins over; worst hold12710/Y 0.3336 ns (at most 0.32)

A hold delay cell drove a wire that detailed routing had made longer than
its global route. The new stage ``make electrical-slice`` runs
flow/common/eco_electrical.tcl, the top's slew ECO, on the slice: it
resized 13 cells and routed their 26 nets again.

.. list-table:: Sign-off checks (``--only``), route-9 against route-10
   :header-rows: 1

   * - figure
     - route-9
     - route-10
   * - setup before the ECO
     - -18.5 ps (48 endpoints)
     - -15.3 ps (198 endpoints)
   * - threshold ECO
     - 281 swaps
     - 467 swaps
   * - setup, hold after the ECO
     - +11.6 ps, +3.9 ps
     - +10.2 ps, +4.2 ps
   * - worst slew after the slew ECO
     - met
     - met (1 pin at 0.334 ns before it)
   * - static drop VDD, VSS
     - 0.99%, 1.10%
     - 0.71%, 0.71%
   * - routing
     - pass
     - pass
