chambeshi_are-signoff-2: second whole sign-off of the first routed top
=====================================================================

``signoff run signoff/chambeshi_are.toml --record`` at ``-j 6`` on the layout
of chambeshi_are-route-3 (the tree builder's clock, chains through the top's
flops ahead of slice 0), once the slice's whole run had given SIGNOFF PASS
(are_slice-signoff-3), so that the ``levels`` check can find it. It started
at 19:51 with the repository at commit 9087a08 and ran beside the layouts of
chambeshi_are-route-4 to -6; later commits changed the func SDC's scan_out
budget, which the audits that ran after them read.

Checks that had finished when the run stopped::

    PASS  lock, design, structure, bench, placement, coverage, gatesim,
          mutants, corners, grid, power, exceptions, constrained, clocks,
          sdc, macros
    OPEN  size         64089 cells (at most 57000), buffers and ties aside
    OPEN  crossings    u_ahb_slave.u_idle_sync.first_stage feeds scan_lockup_4
    OPEN  rtl, equiv   8 of 9488 macro inputs differ: g_slice[0].u_slice/scan_in[0..7]
    OPEN  electrical   slew/func/SS: 37 pins over; worst _095920_/B1 0.5783 ns
    OPEN  parasitics   5 of 167967 loaded nets have no or partial parasitics
    FAIL  ir           drop/VDD: 3.8784 % (at most 2), 27.1 mV at g_slice[0].u_slice (136.107, 576.348)
                       drop/VSS: 3.8851 % (at most 2), 27.2 mV at g_slice[7].u_slice (548.343, 52.764)
    OPEN  slack        33 of 45 items passed
      setup/func/SS: -0.18985 ns, scan_in[7] to u_ahb_slave.ahb_hrdata[8]$_DFFE_PP_/SI
      hold/func/FF: -0.037502 ns, u_ingest.g_spine[1].group_data[406] to u_wb_merge.north_beat[278]/SI
      hold/shift/SS: -0.37081 ns, u_ahb_slave.request_toggle to u_control.u_request_sync.first_stage/D

The figures repeat chambeshi_are-signoff-1 exactly, as the layout is the
same. What is new: the top's static IR drop, 3.88% and 3.89% against its
share of 2%, with the supply at 690 bump points 50 um apart on M9 and the
worst inside slices 0 and 7, in the north-west and south-east of the die
(not analysed in this pass); ``structure`` passes with the unread AHB-Lite inputs
listed; and the timing audits (``clocks``, ``exceptions``, ``constrained``,
``sdc``) pass, with ``clocks`` at 16 of 16 items on this layout.

The run did not finish. About two and a half hours in, with its DRC check
at 248 of 958 windows, the kernel's out-of-memory killer stopped the
sign-off process itself at 35.6 GB resident, while flat timing (about 9 GB)
and the detailed routing of chambeshi_are-route-6 ran beside it. Routing,
LVS and ``levels`` had not reported. The DRC windows ran about four at a
time at about 2.5 minutes each, so that check alone would have needed about
ten hours. A whole run of the top needs the machine to itself, with more
jobs, or a layout whose routing leaves far fewer violations for the DRC
windows to report.

The crossings, rtl and equiv faults are those of this layout's chain order
and stitch; chambeshi_are-route-5 passes all three (chambeshi_are-route-5).
