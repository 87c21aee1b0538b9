chambeshi_are-route-11: the redrawn grid, routed
================================================

``make layouts`` at commit 452a5b7 rebuilt the slice's threshold ECO
(are_slice-signoff-5) and laid out the top with everything of route-10 and
the top grid of commit 629fc27 (M7 and M8 straps drawn to the slices' feed
nodes). The whole run took 101 minutes. Its threshold ECO and hold stage ran
as that commit's ``make layouts`` orders them; the slew ECO of commit
5c0a660 was then tried on the database before its hold stage, and the hold
stage run again after it (chambeshi_are-electrical-1). The database signed
off below is the one after that second hold stage.

Synthesis gave 65,850 cells, as for route-10. Detailed routing ended its
rounds with 18,183 violations (route-10: 18,070), so the new grid's via
stacks neither added nor removed many.

Sign-off's slack check before the threshold ECO read setup -112.1 ps on 608
endpoints, worst ``mac_rx_tdata[109]`` into ``u_receive.r0_data[109]``, and
hold -12.2 ps at FF. The ECO swapped 1,548 cells (425 on route-10), and the
hold stage inserted 16 delay cells. SLVT is 8.6% of 128,009 cells and the
widest channel 2.04 um (``make check-targets-top``, both pass).

chambeshi_are-signoff-13: the whole sign-off
--------------------------------------------

``make signoff-top SIGNOFF_JOBS=8`` at commit 39b62c5, with
are_slice-signoff-5 in the build folder::

    OPEN  size         1 of 2 items passed
      fail cells: 65747 cells (at most 57000), buffers and ties aside
    PASS  bench (16 of 16), coverage, equiv, crossings, rtl, gatesim (24 of
          24), mutants, parasitics, power, corners, placement, grid
    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 35 pins over; worst _104882_/A3 0.5372 ns
    OPEN  slack        44 of 45 items passed
      fail setup/func/SS: -0.08172 ns, g_slice[0].u_slice/wb_data[73] to
           u_wb_merge.north_beat[73]$_DFF_P_/D; 13 of 69712 endpoints miss,
           by 0.2582 ns in all

Hold meets in both modes at SS, TT and FF (worst +5.2 ps, functional at FF). The setup misses are the north
write-back merge (slice 0's and slice 2's ``wb_data``), ``mac_rx_tdata``
into ``r0`` (-31.8 ps) and ``writeback_tready`` into the write-back queue's
output clock gate (-20.3 ps). The slew misses grew from 29 to 35 because the
slew ECO's rerouting lengthened other wires (chambeshi_are-electrical-1).

The run did not finish. After 128 minutes the kernel's out-of-memory killer
stopped a process of 29.5 GB while the IR, DRC, LVS and routing checks ran
beside the revised slice's sign-off and a layout, and sign-off went with it
(``make: *** [Makefile:199: signoff-top] Killed``). IR, DRC, LVS, routing,
levels, goals and the record have no verdict from this run.

The IR check ran again alone at commit 39b62c5 (``signoff run
signoff/chambeshi_are.toml --only ir --out build/signoff/r11_ir -j 3``,
chambeshi_are-signoff-14, 58 minutes), with each slice at the 56.4 mW of
are_slice-signoff-5::

    FAIL  ir           2 of 3 items passed, 3521 s
      pass drop/VDD: 1.0881 % (at most 2), 7.62 mV at g_slice[0].u_slice
      pass drop/VSS: 1.199 % (at most 2), 8.39 mV at clk_branch_1
      fail pending/*: nothing fails under the pending row chambeshi_are:ir: remove the row

The redrawn grid meets the top's 2% on a routed layout, as its trial on
route-9's placement had read (1.09% and 1.13%, chambeshi_are-ir-2), against
3.47% and 3.29% with the old grid (chambeshi_are-signoff-10). The ir row
leaves signoff/pending. The revised slice draws 58.0 mW
(are_slice-signoff-7), 3% more, which has not been run at the top.

The DRC deck had finished 324 of its 958 windows. Their marker files were
read for the classes that route-9's DRC failed on (chambeshi_are-signoff-9,
958 windows)::

    route-9, 958 windows          route-11, first 324 windows
    M6.W.2          2,587         M6.W.2              0
    V7.M7.EN.1        804         V7.M7.EN.1          0
    V6.S              390         V6.S.1-2-3        686
    M5.S.2          1,508         M5.S.2          1,802
    M4.S.2          1,270         M4.S.2          1,572

The redrawn grid's stacks (at most seven cuts, 0.078 um cut pitch) leave no
M6.W.2 or V7 enclosure marker in these windows, which were the grid's two
largest classes. The V6 spacing markers were not located, so whether they
lie in the grid's M6 to M7 arrays or among the signal vias beside the port
edges is not known; the spacing classes on M4 and M5 are the router's
violations. This is no verdict: two thirds of the windows were not run.

Flat timing of this layout is chambeshi_are-flat-4.
