chambeshi_are-place-10: ring queues again
========================================

This run is chambeshi_are-place-9 with the output queues back to a ring
with a one-hot read select. The top synthesized to 64,278 cells (61,838 in
chambeshi_are-place-8), and the mac_tx ready again reaches only the ring's
pointers and the port register.

The worst paths were no better. The static per-slice copies of the retry
timeout led the list, and paths that had met in chambeshi_are-place-7 came
back far apart, the AHB-Lite slave among them::

    slack_ps  depth  span_um  startpoint                          endpoint
    -647.8    ..     ..       spine_retry_timeout[*]              slice_retry_timeout[*][*]/D
    -573.0    ..     ..       u_receive.r0_user[*]                u_receive.r1_in_range/D
    -451.0    ..     ..       ahb_hwdata[*]                       u_ahb_slave.ahb_hreadyout/D
    -404.4    ..     ..       u_tx_queue.g_entry[*].stored[*]     u_tx_queue.out_data[*]/D

The ring's entries sit around y = 222 um, near the merge registers that
write them, 215 um from the port register at the mac_tx pins that reads
them. The receive unit stage sits 500 um from the input register, pulled
toward the enable look-up that follows it. From run to run the placer
moves the spine's registers by tens of microns, and with them every path
that fans out to all eight slices.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-7
     - chambeshi_are-place-10
   * - WNS, TNS (ps)
     - -435.8, -131,484.4
     - -647.8, -181,803.2
   * - worst hold, ideal clocks (ps)
     - 19.8
     - 19.8
   * - synthesized top cells (buffers and inverters)
     - 61,387 (18,731)
     - 64,278 (19,981)
   * - placed cells (buffers and inverters)
     - 106,865 (64,001)
     - 113,113 (68,545)
   * - cells, taps and slices (um2)
     - 241,507 (56%)
     - 241,840 (56%)

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
