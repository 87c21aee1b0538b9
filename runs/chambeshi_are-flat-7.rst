chambeshi_are-flat-6 and flat-7: flat timing of route-29 and route-30
====================================================================

``make flat-timing``: the top's final netlist and extraction from its
whole sign-off run and the slice's from are_slice-signoff-10, one session a
mode and corner on four threads, about 33 minutes each beside the top's
sign-off run. Both end in FAIL.

chambeshi_are-flat-6, route-29 (chambeshi_are-signoff-19's parasitics)::

    mode   corner  setup WNS (TNS)  hold WNS (TNS)  core skew  SRAM spread  boundary
    func   SS      6.34 (0.00)      13.03 (0.00)    105.65     8.80         46.33
    func   FF      -                4.24 (0.00)     69.39      9.66         20.55
    shift  SS      4374.61 (0.00)   13.37 (0.00)    -          -            -
    shift  FF      -                5.05 (0.00)     -          -            -

The core skew missed: ``u_wb_queue.g_entry[4].stored[237]`` at 641.60 ps
against ``u_tx_queue.out_data_n[56]`` at 747.25 ps at SS. Route-30's core
skew rounds (runs/chambeshi_are-route-30.rst) slow the gate lines of the
write-back queue's entries.

chambeshi_are-flat-7, route-30 (chambeshi_are-signoff-20's parasitics)::

    mode   corner  setup WNS (TNS)  hold WNS (TNS)  core skew  SRAM spread  boundary
    func   SS      6.34 (0.00)      13.03 (0.00)    95.00      8.80         46.33
    func   FF      -                4.24 (0.00)     66.86      9.66         20.55
    shift  SS      4374.61 (0.00)   13.37 (0.00)    -          -            -
    shift  FF      -                5.05 (0.00)     -          -            -

.. list-table::
   :header-rows: 1

   * - figure
     - route-26 (chambeshi_are-flat-5)
     - route-30 (chambeshi_are-flat-7)
   * - setup at SS
     - +3.1 ps
     - +6.3 ps
   * - hold, worst of SS and FF, both modes
     - +4.2 ps at FF
     - +4.2 ps at FF (functional)
   * - core skew at SS, FF (limit 100 ps)
     - 81.4, 72.3 ps
     - 95.0, 66.9 ps
   * - boundary skew at SS, FF (limit 25 ps)
     - 47.3, 33.5 ps
     - 46.3 ps at SS, missed at every slice (the least 31.8 ps, slice 1);
       20.6 ps at FF, met
   * - drivers without parasitics
     - 149 in each session
     - 150 in each session, which the check fails on: the 33 unread
       AHB-Lite inputs, which drive no wire, and 117 tie cell outputs (one
       more tie in the top than route-26, the write-back arbiter's
       ``open`` tied high)

At SS the top's registers across each boundary still arrive after the
slices' port registers: ``u_chain.a_m_beat[378]`` at 745.1 ps against
``wb_select[10]`` of slices 3, 4 and 6 at about 699 ps, ``u_chain.a_s_beat``
at 736.4 ps against slices 5 and 7, ``u_chain.w_n_beat`` at 732.5 ps
against slices 0 to 2. At FF all boundaries lie within 25 ps.
