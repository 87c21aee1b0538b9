are_slice-signoff-1: whole sign-off of the routed slice
=======================================================

``signoff run signoff/are_slice.toml --record`` on are_slice-route-6 after
its threshold ECO (commit 5062d94's scripts), with the bench as it stood at
14:29. It took 88 minutes at ``-j 5``; most of it is the timing audits of
the functional and shift modes at SS.

Every check passed but one::

    PASS  placement, grid, size, design, structure, lvs, crossings, equiv, rtl,
          bench, electrical, parasitics, corners, routing, power, coverage,
          gatesim, ir, macros, drc, exceptions, constrained, clocks, sdc
    FAIL  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL are_slice (not signed off): 26 passed; failed: mutants

    figures: synth_cells=29450 die_area_um2=27929 core_area_um2=27124
    cell_area_um2=6125.2 wire_length_um=6.6253e+05 power_mw=56.336
    setup_slack_ns=0.008542 hold_slack_ns=0.002213

The slice's own mutant draw had never been run before this pass (CI runs the
top's). The bench then gained the cases of commit 27dab76 (empty requests
timed against fills, the slice's list with fill_burst and latency), and
``signoff run --only mutants`` on that bench catches 26 of 30 and 20 of 20,
at its bar; doc/verification.rst argues the four survivors. The gate-level
runs, which failed from a random start in are_slice-route-2, pass 8 of 8
with the reset fix of the same commit.

The DRC deck ran on 62 of the die's 308 windows (sign-off draws them) and
found 35,036 markers in 11 rules that stock blocks break too. IR drop is
static, with the supply at the slice's 30 M6 pin shapes of each rail; SRAM
power is the specification's 3 mW each, so power and drop are estimates.
Paths that touch the SRAMs rest on their typical-only views.

A second whole run on the bench of the landing commit is
are_slice-signoff-2.
