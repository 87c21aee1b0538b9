chambeshi_are-route-27: the top on the RTL with the priming
==========================================================

The top's RTL of commit 0f0197d (the scheduler's ``primed`` and the transmit
arbiter's ``open``) laid out by ``make layouts-top``, then given two further
passes of ``make trim-top knots-top``. The slice is route-10 (its views as
signed off in are_slice-signoff-10).

Stages, each with the reading that its session gave on sign-off's
extraction of its input (slack checks into ``build/signoff``):

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - reading after it
   * - full route (``make final-top``)
     - 
     - setup -116.3 ps at SS on 707 endpoints, ``ingest_req_ready`` into
       the scheduler; hold -18.6 ps at FF on 118 endpoints
   * - threshold ECO (``eco-top``)
     - 1,276 cells swapped
     - 
   * - slew ECO (``electrical-top``)
     - 23 buffers added, 20 cells resized, 76 nets routed again
     - no pin over the limit with the new nets unextracted
   * - hold stage (``hold-top``)
     - 292 delay cells
     - hold +8.09 ps (SS), +5.00 ps (FF)
   * - trim pass 1 and knots (in ``layouts-top``)
     - on an extraction of the DEF that the full route had written, not of
       the mended database: 22 slew pins mended on 19 nets, 1 leaf buffer
       to SLVT, 11 threshold swaps, 12 delay cells; no knot
     - 
   * - trim pass 2 and knots (commit a66fb5c: ``trim-top`` writes the DEF of
       its database before its slack run)
     - 2 slew drivers to a faster threshold, no port skew swap (the
       earliest registers bound and the stage then made no clock later),
       no threshold swap, 3 delay cells; no knot
     - setup -26.7 ps at SS on 15 endpoints, ``ingest_req_ready`` into
       ``u_scheduler.remaining`` and ``outstanding``; port registers 50.1 ps
       before their mean at SS (limit 44.4)

No whole sign-off ran on route-27: its trim pass read setup -26.7 ps, and
the port registers' spread over sign-off's limit. A run of sign-off's
slack, clocks and electrical checks on it (``--out build/signoff/r27_check``)
was stopped once it had written its extraction, which the next trim pass
read. Route-28 to route-30 (runs/chambeshi_are-route-30.rst) are route-27
with the further trim passes that mend both.
