chambeshi_are-signoff-1: whole sign-off of the first routed top
===============================================================

``signoff run signoff/chambeshi_are.toml --record`` on the layout of
chambeshi_are-route-3, with the slices' views and GDS from are_slice-route-6
after its ECO, at ``-j 8`` and ``patience = 3``. It started at 15:41 and ran
alongside the slice's second whole run and the flat timing.

Results of the checks that had finished when this pass landed::

    PASS  lock, design, bench, coverage, placement, gatesim, mutants, grid,
          corners, macros, power
    FAIL  size         64089 cells (at most 57000), buffers and ties aside; 38000 planned
    FAIL  structure    33 unread inputs not listed under [[allow]] what = "unread_input"
    FAIL  crossings    stage 1 of 2 (u_ahb_slave.u_idle_sync.first_stage) must feed one
                       flip-flop of its own clock and nothing else, and feeds scan_lockup_4
    FAIL  rtl          6 of 30113 registers' next states are undecided; 8 of 9488 macro
                       inputs differ from the RTL: g_slice[0].u_slice/scan_in[0..7]
    FAIL  equiv        the same 8 macro inputs differ from the synthesised netlist
    FAIL  electrical   slew/func/SS: 37 pins over; worst _095920_/B1 0.5783 ns (at most 0.32)
    FAIL  parasitics   5 of 167967 loaded nets have no or partial parasitics (unrouted or open?)
    FAIL  slack        33 of 45 items passed
      setup/func/SS: -0.18985 ns, scan_in[7] to u_ahb_slave.ahb_hrdata[8]$_DFFE_PP_/SI; 469 of 69714 endpoints
      output_setup/func/SS: -0.14848 ns, g_slice[7].u_slice/scan_out[6] to scan_out[6]; 6 endpoints
      hold/func/SS: -0.036377 ns, ingest_tdata[500] to u_ingest.in_data[500]$_DFF_P_/D; 26 endpoints
      hold/func/FF: -0.037502 ns, u_ingest.g_spine[1].group_data[406] to u_wb_merge.north_beat[278]/SI; 61 endpoints
      hold/shift/SS: -0.37081 ns, u_ahb_slave.request_toggle to u_control.u_request_sync.first_stage/D; 196 endpoints
      removal/shift/FF: -0.15397 ns, hresetn to u_reset.u_ahb_reset_core_sync.first_stage/RESETN; 4 endpoints

Sign-off reads the top far better than the layout tool's global routes did
(-1,055.7 ps there, chambeshi_are-route-2): the functional paths from the
slices into the merges meet setup, and the worst setup paths are the
functional mode's paths into the first scan flop of each chain, which the
flow had cut from its own timing. That cut is gone (commit after this run).
In shift mode the hclk tree reaches its registers about 420 ps before the clk
tree, so every path from the AHB-Lite slave into the core's synchronizers
misses hold when both run from the tester clock. The five nets without
parasitics are unrouted or open by sign-off's reading, which fits the opens
that detailed routing left; the 37 slew faults were not traced in this pass.

The unread AHB-Lite inputs are listed in signoff/chambeshi_are.toml now, and
``signoff run --only structure`` on the same layout then passed every item
(build/signoff/top_structure). The slices' rewired scan inputs can't be
listed so: ``--only rtl,equiv`` with ``g_slice*/scan_in*`` among the
inserted ports stopped at once, since that entry takes the top's ports only
(``matches no port of the final netlist``). The next layout puts the top's
flops after slice 7, ahead of ``scan_out``, so that slice 0's scan inputs
stay as the RTL joins them. The crossings fault is the layout's, stitched
before the fix of commit 85990e9.
