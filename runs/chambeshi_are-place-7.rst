chambeshi_are-place-7: buses pipelined across the die
=====================================================

After chambeshi_are-place-6 the worst paths were single-cycle buses from one
end of the die to the other. This run is the first placement of the RTL that
registers them in stages:

* The transmit beats of slices 0 to 2 and of slices 3 to 7 are caught in a
  register for each group, merged in a spine register and then written into
  the queue, two cycles more than before (four from the slice's output
  register to the mac_tx register, the budget). The slice's tx_valid picks
  the beat, so the arbiter no longer keeps a source select.
* Each slice's aggregator base, AGG_BASE + s * N, is a static register; only
  the local unit is added, next to the slice.
* Write-back beats go through the same group registers, without the spine
  register.
* The fill, receive, reset and configuration buses end in a register at each
  slice, fed by one spine stage. The receive path gained a stage (four
  cycles, the budget), the fill path kept its length.
* The transmit room now comes back nine cycles after a grant (ten slots,
  nine queue entries), the write-back room seven (eight slots).
* The scan chains run from scan_in through the slices in spine order to
  scan_out, and scan_out moved to the south edge beside mac_tx.
* The port registers take the registered core reset instead of the
  synchronizer's output, so that rst_n reaches only one register.

The buses that crossed the die left the list. What was left were paths
that placement had pulled apart::

    slack_ps  depth  span_um  startpoint                          endpoint
    -435.8    19     91       u_tx_queue.read_pointer[1]          u_tx_queue.out_data[430]/D
    -416.2    28     413      u_receive.r0_user[2]                u_receive.r1_in_range/D
    -326.0    12     390      u_ingest.f1_data[100]               u_ingest.g_slice[5].f2_data[100]/D

The nine queue entries spread up to 250 um from the mac_tx register, since
the spine was full, and the read select fanned out to all of them. The
subtraction of AGG_BASE was a 16-bit ripple whose operand came from the
middle of the spine. The fill spine stage sat beside the ingest strip, 390
um from the southern slices. Local ripple adders (the event counters, -168
ps) and the arbiters' choice and room (-141 ps) followed.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-6
     - chambeshi_are-place-7
   * - WNS, TNS (ps)
     - -430.6, -198,911.5
     - -435.8, -131,484.4
   * - worst hold, ideal clocks (ps)
     - 18.1
     - 19.8
   * - synthesized top cells (buffers and inverters)
     - 35,878 (8,146)
     - 61,387 (18,731)
   * - placed cells (buffers and inverters)
     - 81,034 (45,153)
     - 106,865 (64,001)
   * - cells, taps and slices (um2)
     - 236,069 (55.2%)
     - 241,507 (56%)

The registers went from 14,602 to 28,589, most of them the copies at each
slice (about 1,170 a slice) and the longer transmit queue. Timing is the
placement estimate at the slow corner under ideal clocks, as before. Nothing
was routed.
