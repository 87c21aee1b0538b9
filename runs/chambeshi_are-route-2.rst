chambeshi_are-route-2: the 140 um spine, routed
===============================================

The same top netlist on the floorplan with a 140 um spine (die 754.5 by
626.7 um), with ``test_mode`` held in the flow and ``scan_en`` cut there (a
first tree with ``scan_en`` timed as data read -952 ps on the slices'
``scan_en`` pins and was stopped).

After the tree the clock reached the slices' pins at 233 ps and the top's
registers at up to 604 ps, balanced against the slices' own 350 ps, and the
timer put the top's registers 117 ps apart. The worst setup path (-261 ps)
ran from ``scan_in`` into a scan input, a functional path that sign-off does
not time; setup into the scan inputs is now cut in the flow.

Global routing passed, with 4.0% of the die over capacity, up to 139% at
(272.5, 418.4) um, on the spine's west edge beside slice 1.

Repair on the global routes then read -1,055.7 ps of setup and added 34,568
hold buffers. The worst paths run from the slices' transmit and write-back
outputs to the merge registers in the spine, up to 260 um away::

    slack_ps  depth  span_um  startpoint                       endpoint
    -1055.7   10     103      g_slice[5].u_slice/tx_next[18]   u_tx_merge.south_beat[546]$_DFF_P_/D
    -897.2    7      149      g_slice[0].u_slice/tx_data[175]  u_tx_merge.north_beat[175]$_DFF_P_/D
    -867.7    12     26       g_slice[2].u_slice/wb_data[211]  u_wb_merge.north_beat[211]$_DFF_P_/D
    -712.6    7      253      spine_reset$_DFF_P_/QN           slice_reset[0]$_DFF_P_/D

Each merge register (are_top_merge) takes the OR of three slices' outputs
(slices 0 to 2) or five (slices 3 to 7) straight from their pins in one
cycle, so a slice at the end of a group reaches its merge register across
up to 260 um of spine. But slack does not follow distance here: a 26 um path
misses by 867.7 ps, and a 260 um wire on M7 is about 60 ps. Most of these
delays are hold padding, which the boundary's clock skew called for (design
review T1 to T3). A register at each slice's port edge ahead of the merges
would break the four-cycle bound from a slice's port to ``mac_tx``, so the
next pass mends the skew first.

Detailed routing went from 124,573 violations after its first pass to 25,611
after the fourth of 20, about five minutes a pass, and was stopped to bound
the session; the routed database of this pass comes from a run bounded to
four passes (the top's config.mk).
