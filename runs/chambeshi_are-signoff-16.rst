chambeshi_are-signoff-16: route-24, every check but DRC and slack
=================================================================

``signoff run signoff/chambeshi_are.toml --only ... --out
build/signoff/chambeshi_are -j 9`` on route-24, in 1 h 32 min, beside the
ECO revision's build. DRC was left out, since its deck takes most of a top
run, and slack was left off the list by mistake; it ran alone afterwards
(``--out build/signoff/chambeshi_are_slack16``, setup +9.9 ps and hold +5.6 ps, passing)::

    SIGNOFF FAIL chambeshi_are (not signed off): 22 passed; failed: routing,
    lvs, clocks, electrical, levels; open: record; not applicable: frozen,
    antenna, rebuilt, faults; not run: drc, slack

Passed: lock, size, structure, design, bench, crossings, placement,
coverage, equiv, rtl, gatesim, parasitics, corners, grid, mutants, power
(568.9 mW), macros, ir (1.12% on VDD, 1.15% on VSS), exceptions,
constrained, sdc and goals. levels failed only on its pending row, which
the slice's new whole run (are_slice-signoff-9) has made stale; the row is
gone. What failed::

    fail rules/Short/M2: 6 in .../routing/violations.txt: _001292_ and
         net78380 at 309.861 463.473 um, ...
    fail shorts: 11 shorts: _001353_ to _001746_, _001322_ to _001370_, ...
    fail port_skew/func/SS/clk: 0.052427 ns (at most 0.04444),
         u_tx_queue.out_data_n[50]$_DFF_P_/CLK at 0.767, mean 0.7146
    fail slew/func/SS: 2 pins over; worst u_ingest.fn_beat_n[212]$_DFF_P_/D
         0.3487 ns (at most 0.32), load_slew95161/Y 0.3447 ns

The 24 routing markers stand in the spine beside slice 1, where the slew
ECO's and the hold stage's three passes of detailed routing left 37 and 21
violations; the 11 shorts are theirs. Route-25 routes both stages in 12
passes and leaves the full route's 2 (2 shorts at LVS). The port-skew miss
is the mac_tx port registers' gated branch, 52 ps behind the mean after
routing, where the clock balance stage had left its root 7.4 ps late. The
slew misses sit behind a buffer that the slew ECO added.
