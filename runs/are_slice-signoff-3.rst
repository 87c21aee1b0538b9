are_slice-signoff-3: the slice signed off
=========================================

``signoff run signoff/are_slice.toml --record`` on the same layout as
are_slice-signoff-2 (are_slice-route-6 after its threshold ECO, built by the
scripts of commit 5062d94), with the repository at commit 3f1a1d6, whose
slice RTL, bench, constraints and configuration are those of commit aa17084.
It ran at ``-j 6`` beside the top's layout and took 61 minutes. Output in
build/signoff/are_slice, where the top's ``levels`` check reads it.

The one failure of are_slice-signoff-2, a reason comment standing a line too
far from the ``test_mode`` case analysis, is gone, and every other check
passes as before::

    PASS  lock, placement, grid, size, structure, design, lvs, equiv, macros,
          parasitics, electrical, slack (36 of 36), corners, rtl, routing,
          bench, power, coverage, crossings, ir, gatesim (12 of 12), drc,
          mutants, exceptions (3 of 3), clocks, constrained, sdc
    SIGNOFF PASS are_slice: 27 passed; not applicable: frozen, antenna,
          rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-signoff-2
     - are_slice-signoff-3
   * - verdict
     - FAIL (exceptions)
     - PASS
   * - setup slack, func SS
     - +8.5 ps
     - +8.5 ps
   * - hold slack, func FF / SS
     - +2.2 ps / +5.7 ps
     - +2.2 ps / +5.7 ps
   * - clock latency SS, skew
     - 392 ps, 31.3 ps
     - 392 ps, 31.3 ps
   * - static IR drop
     - 0.71%
     - 0.71% (4.98 mV)
   * - mutants
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20
   * - lines, branches
     - 100%, 100%
     - 100%, 100%

The survivors are mutants 14, 19, 23 and 25 of the draw, as before; 26 of 30
is the bar of 85%. What is not covered here: the slice is signed off as this
layout, which a rebuild from the current scripts would not reproduce, since
later commits time the scan inputs in the flow again (README).
