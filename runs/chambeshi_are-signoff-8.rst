chambeshi_are-signoff-8: the fourth whole sign-off run of the top (route-7 after its ECO)
=========================================================================================

``signoff run signoff/chambeshi_are.toml -D work=build/flow/top7e -j 10
--record``, started at 05:53 on 2026-12-22 on chambeshi_are-route-7 after
its threshold ECO (the layout of chambeshi_are-signoff-6 and -7 and of
chambeshi_are-flat-3), with the machine to itself apart from the flat timing
runs of chambeshi_are-flat-3 in its first hour. Unlike the second and third
whole runs (chambeshi_are-signoff-2 and -4), it was not stopped out of memory.

What was read
-------------

Its log was read at 08:55, three hours in, when every check but drc, routing,
levels, goals and record had reported::

    PASS  lock design structure bench coverage placement crossings equiv
          gatesim rtl mutants corners grid sdc macros power
    OPEN  size         64,089 synthesized cells against 57,000
    OPEN  electrical   18 pins over the 0.32 ns slew limit, worst 0.380 ns
    OPEN  parasitics   6 nets without full parasitics (the open nets)
    OPEN  slack        44 of 45 items passed: setup -114.3 ps at SS on 59
                       endpoints, worst mac_tx_tready into
                       u_tx_queue.count[3]
    OPEN  lvs          5 of 7 items passed
    OPEN  ir           0 of 2 items passed
          drc          754 of 958 windows done, about 4.6 windows a minute

These are the figures of chambeshi_are-signoff-6 (timing) and -7 (lvs) on the
same layout, now from one run; ``gatesim``, ``mutants``, ``corners`` and
``grid`` passed here for the first time in a whole run of the top. The ir
figures of this run were not read; its grid is that of chambeshi_are-signoff-5
(3.46% and 3.28%).

The run then reached its end: with ``--record`` it wrote its figures into
runs/signoff.csv, which stood in the checkout afterwards (setup -0.114315 ns,
hold +0.003747 ns, 141,841 timed endpoints, 440 excepted, 540.7 mW,
4.53 m of wire, 2.001 cycles a block). Before its last lines and
report.json were read, the machine was shut down and replaced, and the
build folder with the layouts, the report and the log went with it. So the
verdicts of drc, routing, levels and goals in this run are **not known**,
and neither is its last line. routing and levels stand as in
chambeshi_are-signoff-7 (routing fails with 27,826 markers; levels passes),
and goals as in every run (2.001 cycles a block).

DRC
---

DRC has still never reported on the top. What was read of it: the marker
files of the first 183 of the 958 windows, opened while the run went on,
held about 486,000 markers. Most were in classes that the slice's own DRC
also shows and sign-off passed there as a stock block's (are_slice-signoff-3:
35,036 markers in 11 such classes): V5.M6.AUX.2 (about 334,000),
V4.M5.AUX.2, M4.S.5, V7.M8.AUX.2, V2.M3.AUX.2, M5.S.5, LIG.S.4 and -5,
V0.AUX and GATE.S.1. Classes that the slice does not show, and that are
expected to fail the check:

* M4.S.2 and M5.S.2, the detailed router's spacing violations (the same
  places as the routing check's markers);
* M6.W.2 in every window read: pieces of M6 54 nm wide and 1.93 um long,
  every 5.4 um, under the top's M7 straps (for example at x 348.6 and
  354.0 um, y 309.1 to 311.0 um), at the 5.4 um pitch of the top's M7
  straps over the slices; which step draws them (the grid's M6 to M7 vias
  or the slice's own M6) was not traced;
* V7.M7.EN.1, M7.S.2, and V4, V5 and V6 spacing.

These classes are listed under chambeshi_are:drc in signoff/pending with
this run's name; the check's own count and verdict are to be read from the
next whole run.

Rebuild
-------

The machine was replaced after this run. ``make layouts`` was started on the
new one from commit b9f5b41, to rebuild both levels from the committed files;
its records follow this one.
