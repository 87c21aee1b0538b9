are_slice-signoff-4: the slice rebuilt on a new machine, signed off again
=========================================================================

The machine was replaced after chambeshi_are-signoff-8, and its build folder
went with it. ``make layouts`` at commit b9f5b41 rebuilt both levels from
the committed files in about an hour: the slice's synthesis, layout
(are_slice-route-7) and threshold ECO, the slice's views for the top, and
the top's synthesis, layout (chambeshi_are-route-9) and ECO. The slice's
part took about ten minutes (detailed routing 22 s wall on 8 threads, with
0 violations).

are_slice-route-7 is not a copy of are_slice-route-6: since commit 5062d94
the flow times the scan inputs again, and the layout tool here is version
0.25.0. Before its ECO, sign-off's slack check read setup -1.7 ps and hold
+3.3 ps; the ECO swapped 25 cells to faster thresholds.

``signoff run signoff/are_slice.toml --out build/signoff/are_slice -j 4`` at
commit eb56e33 (the slice's RTL, bench, constraints and configuration as in
are_slice-signoff-3), beside the top's DRC run, took 28 minutes::

    PASS  lock placement size grid structure design lvs crossings electrical
          parasitics slack (36 of 36) corners routing coverage rtl equiv power
          bench ir macros gatesim (12 of 12) exceptions clocks constrained sdc
          drc mutants record
    PASS  drc          3 of 3 items passed
          note: the deck ran on 62 of the die's 308 windows; --seed draws others
          note: 35067 markers lie in 11 rules that stock blocks break too,
                and are not judged
    PASS  mutants      survivors 14, 19 and 23 as in are_slice-signoff-3
    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-signoff-3 (route-6 after its ECO)
     - this run (route-7 after its ECO)
   * - setup slack, func SS
     - +8.5 ps
     - +15.1 ps
   * - hold slack, func FF / SS
     - +2.2 ps / +5.7 ps
     - +3.3 ps / +22.4 ps
   * - clock latency SS, skew, port skew
     - 392 ps, 31.3 ps
     - 342.9 ps, 27.1 ps, 11.0 ps
   * - static IR drop
     - 0.71%
     - 0.71% (4.98 mV)
   * - placed cells, cell area, utilization
     - 43,026 standard cells, 6,125.2 um2, 56.32%
     - 45,095 cells, 6,237.2 um2, 56.73%
   * - SLVT share (own check)
     - 13.0%
     - 16.5% of cells without fill, decaps and taps
   * - wire length, router violations
     -
     - 665,887 um, 0
   * - power (TT)
     -
     - 56.4 mW
   * - mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

This run is the slice's sign-off that the top's ``levels`` check now reads.
The own checks ``make check-targets-slice check-targets-top`` on the
rebuilt layouts: SLVT 16.5% (slice) and 10.2% (top), utilization 51.90% at
the floorplan, top channels 2.040 um at most; all pass.
