chambeshi_are-flat-5: flat timing of route-26
=============================================

``make flat-timing`` on route-26: the top's final netlist and extraction
from chambeshi_are-signoff-17 and the slice's from are_slice-signoff-9, one
session a mode and corner on four threads, about 30 minutes beside the ECO
revision's sign-off run. The check ends in FAIL::

    mode   corner  setup WNS (TNS)  hold WNS (TNS)  core skew  SRAM spread  boundary
    func   SS      3.14 (0.00)      7.67 (0.00)     81.41      14.03        47.30
    func   FF      -                4.24 (0.00)     72.32      8.80         33.48
    shift  SS      4358.68 (0.00)   6.58 (0.00)     -          -            -
    shift  FF      -                4.88 (0.00)     -          -            -

.. list-table::
   :header-rows: 1

   * - figure
     - route-11 (chambeshi_are-flat-4)
     - route-26
   * - setup at SS
     - -80.9 ps
     - +3.1 ps (sign-off through the slice's views: +3.2 ps)
   * - hold, worst of SS and FF
     - +1.0 ps
     - +4.2 ps at FF
   * - core skew at SS, FF (limit 100 ps)
     - 83.7, 71.8 ps
     - 81.4, 72.3 ps
   * - boundary skew at SS, FF (limit 25 ps)
     - 54.3, 59.4 ps
     - 47.3, 33.5 ps: missed at every slice at both corners, the least
       slice 0 at SS (26.2 ps)
   * - drivers without parasitics
     - 
     - 149 in each session, which the check fails on: the unread AHB-Lite
       inputs (``ahb_haddr``, ``ahb_hburst``, ``ahb_hprot``, ``ahb_hsize``,
       ``ahb_htrans``), which drive no wire, and the outputs of 14 tie
       cells in each slice and 4 in the top

Setup, hold and core skew meet and agree with sign-off. The boundary skew
misses as on route-11. At SS the top's registers across each boundary
arrive after the slice's port registers: ``u_scheduler.pop_unit_q`` at
742.9 ps against slice 1's ``pop_unit[1]`` at 695.6 ps (47.3 ps),
``u_receive.r2_beat_n[449]`` at 736.7 ps against the ``rx_data_q``
registers of slices 3 to 6 at 694 to 702 ps, and ``u_ingest.fn_beat_n`` at
720.9 ps against slice 0. At FF the write-back chain's ``u_chain.w_n_beat``
(378.7 ps) comes before the slices' ``wb_select`` (412 ps), and the receive
broadcast's ``r2_beat_n`` (381.6 ps) before ``rx_index_q`` (410 ps). The
clock balance stage aims these roots at each slice's port registers with
estimated wires, and after routing they stand 35 to 45 ps late at SS,
as the transmit queue's output branch did before the port skew ECO
(chambeshi_are-route-26). That stage's way (leaf buffers at a faster
threshold, setup given back by threshold swaps) would serve the late side
at SS; it was not tried here, since a whole sign-off of the result would
not have ended within this session.

The check counts a listed driver as floating, and passes it, only when the
timer finds it as a pin with no fan-out; the unread input ports are ports,
not pins, and the tie cells' outputs were counted as loaded too, for a
reason not read in this run. Such drivers were listed on route-7 and
route-9 too (chambeshi_are-flat-2, chambeshi_are-flat-3). The check is left
as it is, and its FAIL stands in the record.
