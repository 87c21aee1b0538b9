are_slice-signoff-2: second whole sign-off of the routed slice
==============================================================

The same layout as are_slice-signoff-1 (are_slice-route-6 after its ECO),
judged again with the bench of commit 27dab76 and the constraints of commit
66bed4b and after, at ``-j 4`` beside the top's run; 82 minutes. Output in
build/signoff/are_slice.run3.

Every check passed but one::

    PASS  lock, placement, grid, size, structure, design, lvs, crossings,
          equiv, parasitics, electrical, slack (36 of 36), corners, rtl,
          coverage, routing, macros, power, bench, ir, gatesim (12 of 12),
          drc, mutants, clocks, constrained, sdc
    FAIL  exceptions   2 of 3 items passed
        fail reasons: 1 of 4 exceptions have no reason (a comment of three
        words or more right above or after it, or -comment):
        set_case_analysis at constraints/are_slice.func.sdc:24
    SIGNOFF FAIL are_slice (not signed off): 26 passed; failed: exceptions

The one fault is a comment: the reason for holding ``test_mode`` stood above
the block before the line, not right above it. It is there now (commit after
this run), but no whole run has been made since, so the slice is not signed
off. Mutants: 26 of 30 (2 proved equivalent) and 20 of 20. Static IR drop:
0.71% on VDD and on VSS against the slice's 1% share, with the supply at its
M6 pins. Setup +8.5 ps at SS, hold +2.2 ps at FF.
