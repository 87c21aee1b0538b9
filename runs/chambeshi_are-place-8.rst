chambeshi_are-place-8: register strips along the slices, stopped
================================================================

This run put the registers of chambeshi_are-place-7 where their paths
wanted them, by regions, and mended the logic behind its worst paths:

* every register that drives a slice input went into a strip 10.8 um deep
  along that slice's port edge (1,172 a slice), the spine stages of the
  fill, receive, reset and configuration buses into a box at the middle of
  the slices' span, and the transmit queue into a box above the mac_tx
  strip;
* the steering keeps its own copies of AGG_BASE and the unit enables, and
  subtracts only the low byte of the base, so the in-range test is an
  8-bit subtraction and two byte compares;
* the aggregator id adds the local unit to the low five bits of the slice's
  base and picks the high bits or the high bits plus one, both static;
* the event counters add into their low 12 bits only, with the high bits
  plus one kept ready in a register;
* the zero test of an ingest beat starts on 16-bit chunks ahead of the input
  register;
* the queue's read side keeps a one-hot select.

The strips kept the repair buffers out. The electrical repair inserted
140,249 buffers in 106,725 nets, against 64,001 buffers and inverters in the
whole of chambeshi_are-place-7, in ten minutes; the 11,683 cells that it had
put into the regions were then released and legalized outside them, moving
cells by 60 um on average and by up to 410 um. The timing repair started
from this::

    Iteration | ... |    WNS     |     TNS      | Viol | Worst endpoint
            0 | ... | -14521.902 | -97760307.7  | 52364 | u_tx_queue.out_data[568]/D

The run was stopped there. Long fences do not suit registers that sit where
the spine's wires pass, so the strips are left out from
chambeshi_are-place-9 on; later runs use small boxes that leave room on
either side. The RTL changes stay.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-7
     - chambeshi_are-place-8
   * - WNS, TNS (ps)
     - -435.8, -131,484.4
     - -14,521.9, -97,760,307.7 (start of the timing repair)
   * - cells, taps and slices (um2)
     - 241,507 (56%)
     - 247,522 (58%), before the repairs

Hold, the cell counts after the repairs and the final timing were not
reached.
