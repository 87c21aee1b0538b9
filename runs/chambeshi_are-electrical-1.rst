chambeshi_are-electrical-1: slew ECO tried on route-10
=====================================================

``flow/common/eco_electrical.tcl`` (commit 5c0a660) was run by hand on
route-10's database after its hold stage, with the extraction of
chambeshi_are-signoff-11, on four threads. That run found the same 29 load
pins over the 0.32 ns limit as sign-off::

    _098282_/A1                           320.00  457.82 -137.82 (VIOLATED)
    rebuffer41414/A                       320.00  411.08  -91.08 (VIOLATED)
    load_slew73746/Y                      320.00  387.12  -67.12 (VIOLATED)

The repair, at a 20% slew margin, buffered 115 nets and resized 81 cells,
and left no pin over the limit in the session (the new nets are not yet
extracted there). The new and resized cells were legalized with every
other cell locked, and the 324 nets that touch them were routed again.

Detailed routing is where the trial fails. Route-10 ended its own detailed
routing with 18,070 violations, and its hold stage (39 cells, 78 nets) had
already left 20,097. The router's rounds rip up and reroute around every
violation in the design, not only the new nets, which is the likely cause. After the slew ECO it ended with 29,552
in three rounds, and 30,780 in one round, so the damage does not come from
the number of rounds.

.. list-table::
   :header-rows: 1

   * - database
     - router violations
     - slew pins over 0.32 ns
   * - route-10, detailed routing
     - 18,070
     -
   * - route-10 after its hold stage
     - 20,097
     - 29 (chambeshi_are-signoff-11)
   * - after the slew ECO, three rounds
     - 29,552
     - 0 in the session, not extracted
   * - after the slew ECO, one round
     - 30,780
     - 0 in the session, not extracted

The hold ECO's script now shares the ECO session's reading
(``flow/common/eco_session.tcl``), and was run on the slew ECO's output to
check that: it read hold +5.49 ps at SS and +5.01 ps at FF on the old
extraction and inserted nothing.

Not run: sign-off on the trial's database, so its slew, setup and DRC are
not known. On a base that routes clean, the ECO's rerouting touches only its
own nets; on route-10's it adds about 9,500 violations, which is one more
reason for the spine revision (doc/merge_plan.rst).

Route-11
--------

``make electrical-top hold-top`` then ran on route-11 after its threshold
ECO (commit 5c0a660, the order that ``make layouts`` then had). The session
found 24 pins over the limit; the repair buffered 96 nets and resized 67
cells. The router's violations, 18,183 after detailed routing and 19,556
with the hold stage alone, rose to 24,656 after the repair and 25,263 after
the hold stage that followed it.
Sign-off (chambeshi_are-signoff-13) then read 35 pins over the limit at SS,
worst 0.537 ns at ``_104882_/A3``: the rerouting lengthened other wires
more than the repair mended. ``make layouts`` no longer runs the stage; it
stays as ``make electrical-top`` for a base that routes clean.
