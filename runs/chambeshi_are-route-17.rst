chambeshi_are-route-17: the spine's foot and the north group registers
======================================================================

Route-15 failed the region check at the spine's foot (215%), where the
transmit ring stood in a 90 um box at the south edge and the gates of slices
5 and 7 above it, so that both slices' output buses climbed past the ring
along the port edges (strips at 198% and 189%). It failed beside slices 1 and
2 too (127%, 142%), where ``A_N`` and ``W_N`` stood against the port edge
above slice 2's output pins.

The first attempt mirrored slices 5 and 7 about their horizontal axis, to
bring their output pins up to ``A_Q``. The macro step stopped at once
(MPL-0005, ``scan_out[0]`` of slice 5 off the M6 track grid): the slice is
102.6 um high, so a mirrored copy's M4 and M6 pins cannot both lie on the
top's tracks, whatever its height on the die. The slices stay R0 and MY.

This run (commit e86a7e4, with ``A_N`` and ``W_N`` moved in the working
tree, committed later in ffc5776) puts the gates of slices 5 and 7 at their
pins over the ``mac_tx`` strip, ``A_S`` above them, the ring across the
spine's width above ``A_S`` with its read logic in its box, freed after
global placement, and ``A_Q`` under the gates of slices 4 and 6. ``A_N`` and
``W_N`` stand level with slice 2's output pins in the middle of the spine.
Route-18 ran the foot alone beside it.

.. list-table:: Region check and global routing
   :header-rows: 1

   * - figure
     - route-15
     - route-18 (foot)
     - route-17 (foot and north)
   * - strips beside slices 5, 7
     - 198%, 189%
     - 74%, 75%
     - 76%, 77%
   * - strips beside slices 1, 2
     - 127%, 142%
     - 126%, 142%
     - 112%, 104%
   * - spine beside slices 5, 4, 1
     - 215%, 103%, 94%
     - 111%, 108%, 92%
     - 107%, 102%, 91%
   * - regions over 70%
     - 13 of 24
     - 11 of 24
     - 9 of 24
   * - global overflow (tracks on gcell edges)
     - 203,776 on 113,371
     - 47,549 on 39,599
     - 35,201 on 29,823
   * - worst slack after repair at global route
     - -1,103.4 ps
     - -548.0 ps
     - -353.7 ps

Reading route-17's global routes by the register that drives each crossing
wire showed three causes left:

- Synthesis folded the write-back pair of slices 5 and 7 into ``W_S``'s
  gate, so both output buses ran 100 um up to ``W_S`` (1,710 output wires
  crossing y = 44 um); likewise slices 0 and 1 on the north chains, whose
  gate box stayed empty.
- Each bit's ``r2`` net reached the fanout buffers of slices 5 and 7 at two
  places, and crossed the foot twice (1,062 wires for 588 bits).
- Hold repair on the global routes padded slice-to-register paths of the
  chains by up to 500 ps (``A_M``: -353.7 ps, three and two delay cells
  around one gate), since it was allowed to spend setup.

Not run: detailed routing (the region check stops the flow).
