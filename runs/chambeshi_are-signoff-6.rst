chambeshi_are-signoff-6: sign-off timing of route-7 after its threshold ECO
============================================================================

``make eco-top TOP_BUILD=build/flow/top7e TOP_PRE_ECO=build/signoff/top7``
(with TOP_PRE_ECO_REUSE=1 as commit c2c9853 spells it) on a copy of
chambeshi_are-route-7, reading chambeshi_are-signoff-5's extraction at SS
and FF, then ``signoff run ... -D work=build/flow/top7e --only
parasitics,slack,electrical -j 4``. Output in build/signoff/top7e.

The ECO (flow/common/eco_vt_swap.tcl with ECO_SWAP_LOGIC) took 375
endpoints within 10 ps of a miss and swapped 825 cells to a faster
threshold, most of them to LVT: 209 BUFx2, 102 INVx1, 73 BUFx4, 234 HB
delay cells, 56 AO221x1 and others. A swap was kept only where the
endpoint's setup improved, its hold stayed met, and the design's total hold
miss grew at neither corner. No wire moved; the DEF and GDS were written
again. The session read -111.7 ps of setup after the swaps.

Results::

    OPEN  electrical   slew/func/SS and shift/SS: 18 pins over; worst
                       _096394_/A 0.3799 ns (at most 0.32)
    OPEN  parasitics   6 of 138381 loaded nets have no or partial parasitics
    OPEN  slack        44 of 45 items passed
      setup/func/SS:   -0.11431 ns, mac_tx_tready to u_tx_queue.count[3]/D;
                       59 of 69714 endpoints, TNS -2.344 ns

Every hold item passes (worst +3.7 ps in shift mode at FF, +6.1 ps in the
functional mode at FF). SLVT stays at 8.6% of the top's cells
(check_layout_targets.py on build/flow/top7e/final.def).

The worst path now is an input port: mac_tx_tready arrives 355 ps after the
mean arrival of the core clock (the budget of constraints/
chambeshi_are.func.sdc), which sign-off takes at 0.966 ns with the late
derate, while u_tx_queue.count[3] is clocked at 0.873 ns with the early
one. The 93 ps between them is on-chip variation of two clock branches that
part at the root; inside the engine the path has 0.49 ns, of which 0.13 ns
are delay cells of the hold repair, already at LVT and SLVT. What is left
needs the path shortened or the register's branch moved, not thresholds.

The scan shift simulation passes on this layout's netlist (``make
scan-shift-top`` with build/signoff/top7e/layout/final.v): 8 chains, 12,598
shift cycles.
