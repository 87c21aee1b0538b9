are_slice-route-9: the slice with the sent reports, and buffers held through hold repair
======================================================================================

``make layouts-slice`` at commit 7e56fe8 laid out the slice with its two new
inputs, ``tx_sent`` and ``tx_sent_unit`` (1,822 signal ports), from
synthesis to GDS, the threshold ECO and the top's views. The floorplan
filled the frozen outline to 52.31% and detailed routing ended clean. Setup
at sign-off then missed on input ports, after the ECO too::

    fail setup/func/SS: -0.02224 ns (at least 0), rx_data[45] to
    rx_data_q[45]$_DFF_P_/D; 15 of 18784 endpoints miss

Every failing path started at a port whose buffer was an HB1xp67 or
HB2xp67 driving 9 to 10 fF of port wire (``input996/Y`` 98 ps at SS). The
buffer was a BUFx2 in 4_cts.odb and an HB1xp67 in 5_1_grt.odb: hold repair
on the global routes, which may take setup there, had resized it into a
delay cell instead of padding behind it. Route-8 held the port buffers
(``input*``, ``output*``) through hold repair, and the last misses were
buffers that setup repair had put in their place. Route-9 holds every
buffer (flow/common/grt_repair.tcl, commit d3d4eda), so hold repair only
inserts delay cells. Each run redid global routing onward from the same
clock tree.

.. list-table:: Sign-off slack (``--only slack,electrical``), ps
   :header-rows: 1

   * - run
     - setup before the ECO
     - swaps
     - setup after
     - hold after
   * - route-7
     - -65.4 (175 endpoints)
     - 709
     - -22.2 (15 endpoints)
     - +4.2
   * - route-8, port buffers held
     - -46.4 (108 endpoints)
     - 439
     - -0.2 (2 endpoints)
     - +4.6
   * - route-9, every buffer held
     - -18.5 (48 endpoints)
     - 281
     - +11.6
     - +3.9

The electrical check passed on all three. Route-9 is the layout that the
top reads and that the slice's whole sign-off runs on.
