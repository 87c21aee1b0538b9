chambeshi_are-place-11: head register at the pins, enables at the slices
========================================================================

Two RTL changes against chambeshi_are-place-10:

* Each output queue has a head register between the ring and the port
  register, so the ring's read select and AND-OR have a whole cycle to reach
  the pins, and the port register only ever loads the head. The transmit
  merge lost its spine register to keep the slice-to-mac_tx budget at four
  cycles; the write-back path, which has no budget, gained a cycle. The
  slots are ten (transmit) and nine (write-back), with rings of eight and
  seven entries.
* The steering no longer looks up the unit's enable before the spine. The
  first beat opens the route when its id is in the engine, and the stage at
  each slice drops every beat of a reply for a disabled unit, counting it on
  the first beat. DROPPED counts the same replies as before, one cycle later
  for a disabled unit; the testbench's fault run checks the count.

The placer pulled the north transmit group register to the ring near the
pins, 776 um from slice 0, and spread the static base registers::

    slack_ps  depth  span_um  startpoint                          endpoint
    -757.2    19     776      g_slice[0].u_slice/tx_unit[4]       u_tx_merge.north_beat[587]/D
    -698.6    19     218      u_control.cfg_agg_base[4]           slice_agg_base[47]/D
    -470.6    24     623      rst_n                               u_reset.u_core_reset_sync.first_stage/RESETN

The ring's read side still misses (-443.5 ps to the head register), and the
reset synchronizers now stand 600 um from their pins, since core_reset,
which they drive, fans out from the middle of the die. The receive unit
stage improved from -573.0 to -379.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-10
     - chambeshi_are-place-11
   * - WNS, TNS (ps)
     - -647.8, -181,803.2
     - -757.2, -158,441.7
   * - worst hold, ideal clocks (ps)
     - 19.8
     - 19.8
   * - synthesized top cells (buffers and inverters)
     - 64,278 (19,981)
     - 64,124 (19,894)
   * - placed cells (buffers and inverters)
     - 113,113 (68,545)
     - 114,133 (69,450)
   * - cells, taps and slices (um2)
     - 241,840 (56%)
     - 241,928 (56%)

Timing is the placement estimate at the slow corner under ideal clocks.
Nothing was routed.
