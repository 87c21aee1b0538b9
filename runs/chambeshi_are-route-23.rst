chambeshi_are-route-23: the top with the mended RTL, and its ready path
=======================================================================

``make layouts-top`` at commit 952f2e1 (RTL of 7e56fe8, the slice of
are_slice-route-9) laid out the top with the sent reports, the spaced
refill poll and the unreset held word, through the region check, twelve
passes of detailed routing, the threshold ECO and the hold stage, in 40
minutes, 20 of them the pre-ECO slack check.

.. list-table::
   :header-rows: 1

   * - figure
     - route-22
     - route-23
   * - region check
     - spine beside slices 5 and 1 at 97% and 94%
     - 100% and 98%, every region within its supply
   * - detailed routing
     - 1 violation and the notch's 2,254
     - 7 and the notch's 2,254, no open net
   * - pre-ECO sign-off slack
     - setup +2.7 ps, hold -7.2 ps
     - setup -79.4 ps (622 endpoints), hold -42.3 ps at FF
   * - threshold ECO, hold stage
     - 2 swaps, 27 cells
     - 1,715 swaps, 411 cells
   * - sign-off slack after both (``--only slack,electrical``)
     - setup +12.5 ps, hold +5.0 ps
     - setup -39.8 ps on 31 endpoints, hold +3.1 ps; slew over 0.32 ns on
       4 pins

Every setup miss starts at ``ingest_req_ready``::

    fail setup/func/SS: -0.039811 ns (at least 0), ingest_req_ready to
    u_scheduler.issue_local[4]$_DFFE_PP_/D; 31 of 52828 endpoints miss

The port has a 400 ps budget, and the spaced poll made the ready an input
of its ask: about ten gates from the port through the slice's rest and the
group's lowest member into the group, fetch and issue registers, with hold
cells at their inputs. A request on a free channel is always being taken,
so commit c863589 makes the ask from registered state and leaves the ready
to enable the registers. The worst slew is an INVx1 from placement repair
driving 41 um to ``u_ingest.fn_beat_n[32]`` (0.434 ns). Route-23 is not
signed off; the next layout carries the scheduler change.
