chambeshi_are-signoff-15: the revised top, every check but DRC
==============================================================

``signoff run signoff/chambeshi_are.toml --only`` with every check of the top
except ``drc``, on route-22 (layout of commit 260b70d), at commit b169c78,
eight jobs, 2 hours 10 minutes. DRC was left out because the deck takes most
of a top's run; it has not run on the revised top.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3319 s
   FAIL  lvs          7 of 8 items passed, 5510 s
           fail pending/*: nothing fails under the pending row chambeshi_are:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 7750 s
           fail pending/*: nothing fails under the pending row chambeshi_are:routing: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
           fail are_slice: build/signoff/are_slice/report.json says PASS, but changed since: rtl/are_top_chain.sv
   SIGNOFF FAIL chambeshi_are (not signed off): 23 passed; failed: routing, lvs, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - route-11 (chambeshi_are-signoff-13)
     - route-22
   * - setup at SS
     - -81.7 ps on 13 endpoints
     - +12.5 ps
   * - hold, SS and FF
     - met
     - +11.4 ps, +5.0 ps
   * - slew
     - 35 pins over, worst 0.537 ns
     - met, worst 0.289 ns
   * - static IR drop, VDD and VSS
     - 1.09%, 1.20% (chambeshi_are-signoff-14)
     - 1.17%, 1.16%
   * - power
     - 540.7 mW
     - 568.2 mW
   * - cell area of the top's own cells
     - 18,915 um2
     - 15,247 um2
   * - routing, LVS
     - no verdict
     - pass

Routing, LVS, slack and electrical failed only on their pending rows, which
are removed. ``levels`` fails because the slice's whole run
(are_slice-signoff-7) hashes rtl/are_top_chain.sv, which the top's kept
pairs changed after it; the slice's own files are unchanged. ``record``
compares with route-11's figures in runs/signoff.csv.

Not run: drc, flat timing.
