chambeshi_are-place-16: bases copied at their boxes, room counts behind registers
=================================================================================

Against chambeshi_are-place-14, three RTL changes went in:

* ``AGG_BASE`` first crosses the die into a copy per slice in its transmit
  generate block (``agg_source``), which the merge group boxes take with the
  base, and ``AGG_BASE + s * N`` is added there a cycle later. The base
  settles four cycles after the configuration capture instead of three.
  The assertion ``base_settled`` checks every transmit beat's aggregator id
  against ``AGG_BASE`` and the unit. It fired on a copy of the RTL with the
  ``s * N`` term left out (workload, slice 1).
* The write-back arbiter gets a sent beat's room back through a register,
  as the transmit arbiter does, and ``WB_SLOTS`` goes from 9 to 10 to keep
  full rate. The write-back ring grows from 7 to 8 entries.
* Both output queues work out their count for a write and for no write
  ahead, and the write from the spine only picks one.

The layout ran with three threads instead of six, beside the testbench.

The base adder left the list (-329.9 ps before) and the write-back ready
path too (-126.5 ps), but the placement came out far worse. The ring of
the transmit queue and its read multiplexer, which the mac_tx strip keeps
out, ended up apart, and the north group register's beat crossed 700 um::

    slack_ps  depth  span_um  startpoint                          endpoint
    -619.8    18     9        u_tx_queue.g_entry[0].stored[458]   u_tx_queue.head_data[458]/D
    -442.7    17     128      u_ingest.in_unit[2]                 u_ingest.s2_outstanding/D
    -326.4    10     360      u_control.hold_word[2]              u_ahb_slave.ahb_hrdata[2]/D
    -314.8    16     719      u_tx_merge.north_beat[331]          u_tx_queue.g_entry[6].stored[331]/D
    -246.6    11     322      u_receive.r1_seq[2]                 u_receive.g_spine[1].group_seq[2]/D
    -246.3    18     521      u_receive.g_spine[0].group_data[*]  u_receive.g_slice[0].r3_data[*]/D

None of these paths has logic that the change touched, but for the count,
which is not in the list. The run is not taken as a verdict on the RTL,
because placement of the registers outside the boxes moves a long way
from one run to the next (chambeshi_are-place-15), and the thread count
differed. The next run (chambeshi_are-place-17) has six threads again.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-14
     - chambeshi_are-place-16
   * - WNS, TNS (ps)
     - -329.9, -8,251.3
     - -619.8, -51,877.8
   * - worst hold, ideal clocks (ps)
     - 20.6
     - 23.3
   * - placed cells (buffers and inverters)
     - 102,967 (58,570)
     - 116,509 (70,734)
   * - cells, taps and slices (um2)
     - 241,057 (56%)
     - 244,483 (57%)

The testbench passed all twelve runs with this RTL, the workload at
2.001 cycles per block. Timing is the placement estimate at the slow
corner under ideal clocks. Nothing was routed.
