chambeshi_are-signoff-4: third whole sign-off of the top, stopped out of memory
==============================================================================

``signoff run signoff/chambeshi_are.toml -D work=build/flow/top5 -j 12
--record`` on chambeshi_are-route-6 (commit bc85751), with the slices' views
and GDS of are_slice-route-6 after its ECO. It started at 00:15 with flat
timing beside it, and from 00:21 to 01:32 the layout of
chambeshi_are-route-7; from 01:32 the sign-off timing of route-7
(chambeshi_are-signoff-5) ran beside it, and from 02:26 that of its ECO
(chambeshi_are-signoff-6).

Checks that had reported when it stopped::

    PASS  lock, structure, design, bench, coverage, placement, equiv,
          mutants, gatesim, rtl, grid, macros, crossings, corners, power,
          exceptions, constrained, sdc
    N/A   frozen, rebuilt, antenna
    OPEN  size         64089 cells (at most 57000), buffers and ties aside
    OPEN  electrical   slew/func/SS: 45 pins over; worst
                       u_tx_queue.g_entry[5].stored[281]$_DFF_P_/SI 0.612 ns
                       (7 pins at TT, 3 at FF)
    OPEN  parasitics   8 of 138131 loaded nets have no or partial parasitics
    OPEN  slack        39 of 45 items passed
      setup/func/SS: -0.16834 ns, u_receive.r0_user[2] to u_receive.r1_unit[7]
      hold/func/FF:  -0.012204 ns, ingest_tdata[453] to u_ingest.in_data[453]
      hold/shift:    -0.013618 ns at SS, -0.019828 ns at FF (as in
                     chambeshi_are-signoff-3)
    FAIL  clocks       16 of 17 items passed: every clock item passes, and the
                       pending row chambeshi_are:clocks must go

New against the earlier runs: on the trunk layout the rtl, equiv,
crossings and structure checks pass again (as on route-5), and the clocks
check passes every item, so its pending row is removed. power counts each
slice with its own run's 56.34 mW.

The run did not finish. At 02:33, 2 hours 18 minutes in, with its DRC check
at 557 of 958 windows (ten at a time, about 2.5 minutes each), the kernel's
out-of-memory killer stopped the sign-off process itself at 34.0 GB
resident (38.2 GB virtual). It had held about 14.6 GB through the DRC
windows and grew by some 20 GB within minutes, while the two ``--only``
runs of route-7 held about 17 GB beside it. ir, drc, lvs, routing and
levels had not reported. As in chambeshi_are-signoff-2, a whole run of the
top needs the machine to itself: about 35 GB for sign-off and five more
for its DRC windows, and about four hours at ten jobs.
