chambeshi_are-place-9: shifting output queues and split spine stages
====================================================================

This run kept the RTL of chambeshi_are-place-8, took out its register strips
and changed three more things:

* The output queues shift toward their head on a pop, so the port register
  only ever loads entry 0 and the read select of the ring is gone.
* The fill and receive spine stages have one copy for slices 0 to 2 and one
  for slices 3 to 7, so that each copy sits between the port and its own
  slices instead of at one point for all eight.
* The arbiters choose by a one-hot round robin and test the room against
  constants, so the choice no longer waits on an adder. The scheduler keeps
  its own copies of the threshold and the unit enables.

Only each slice's reset register keeps a region, a box of 4.32 by 2.16 um
beside the slice's rst pin (or the mac_tx strip, for the two lowest slices),
because that input needs about 550 ps of setup.

The shifting queues cost a multiplexer in front of every entry bit: the top
synthesized to 76,421 cells against 61,838 for chambeshi_are-place-8, and
the mac_tx ready, which arrives 355 ps into the cycle, now steers all 5,355
entry bits. The placement spread the extra cells out, and paths that were
local before came apart::

    slack_ps  depth  span_um  startpoint                          endpoint
    -703.7    18     503      u_receive.r0_user[17]               u_receive.r1_in_range/D
    -451.7    16     1        u_scheduler.final_seen[75]          u_scheduler.final_seen[75]/D
    -444.9    17     148      u_ingest.in_unit[5]                 u_ingest.s2_outstanding/D
    -342.7    ..     ..       mac_tx_tready                       u_tx_queue.g_entry[*].stored/D

The split spine stages did what was meant: the worst spine-to-slice paths
improved from -326.0 to -87.3 ps (fill) and from -253.7 to -153.0 ps
(receive). The shifting queues are dropped again in chambeshi_are-place-10.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-7
     - chambeshi_are-place-9
   * - WNS, TNS (ps)
     - -435.8, -131,484.4
     - -703.7, -537,487.2
   * - worst hold, ideal clocks (ps)
     - 19.8
     - 19.9
   * - synthesized top cells
     - 61,387
     - 76,421
   * - placed cells (buffers and inverters)
     - 106,865 (64,001)
     - 118,003 (69,449)
   * - cells, taps and slices (um2)
     - 241,507 (56%)
     - 241,947 (56%)

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
