are_slice-route-2: routed without the port band, first whole sign-off
====================================================================

The same netlist as are_slice-route-1, without the port band, with leaf
clusters of 20 sinks and the tree bounded to 25 ps. The tree came out at
349.7 to 359.6 ps with 9.9 ps of skew. Global routing left 2.1% of the die
over capacity (111% at most) and detailed routing ended with no violation
after four passes. This was the first GDS of the slice.

The whole sign-off run (``signoff run signoff/are_slice.toml``) passed every
check that had finished but two::

    FAIL  slack        34 of 36 items passed
        fail hold/func/SS: -0.003925 ns, fill_data[285] to fill_data_q[285]; 3 of 18672 endpoints miss
        fail hold/shift/SS: -0.003925 ns, same 3 endpoints
    FAIL  gatesim      0 of 8 items passed
        fail synth/test=workload: fails from seed3: Assertion failed in
        are_tb.dut.u_tx_merge.one_sender

The hold misses are input ports whose padding was placed after the clock
tree, against placement estimates. The same padding took setup slack
elsewhere: the flow's own report read -86.8 ps of setup on such a port, a
hold buffer, a long wire and a second hold buffer in a row. So hold repair
was moved to global routing (are_slice-route-3).

The gate-level simulation fails only from the random start seed3: the
testbench holds ``rst_n`` low from time 0, so the asynchronous reset of the
reset synchronizers sees no edge, and the merge's assertion samples slices
that are not yet in reset. That is a testbench matter; it is listed in
signoff/pending until the bench is changed.
