chambeshi_are-place-4: regions for the port registers and the band's logic
===========================================================================

In chambeshi_are-place-3 the placer left the output registers of mac_tx on
average 112 um east of the MAC TX pins (mean x 463 um, pins at 282 to 351 um)
and the input registers of mac_rx 130 um west of theirs (mean x 573 um, pins
at 703 um). This run held each interface's port registers in a region along
its edge, the write-back merge and the receive steering (4,570 cells) in a
region over the band, and repaired setup on the placement with the slice's
step.

The first try stopped in legalization (DPL-0036, 3,572 sites short), because
the write-back strip and the band's region overlapped. With the band's
region ending below the strip, the run went through, but the timing fell
apart::

    slack_ps  depth  span_um  startpoint                    endpoint
    -15963.9  181    392      u_receive.r0_user[44]/QN      u_receive.r1_gnext[2]/D
    -12059.9  145    413      u_receive.r0_data[65]/QN      u_receive.r1_data[65]/D

No cell outside a group was placed inside any region: the legalizer keeps
them out, repair buffers included, and buffers put on a region's nets joined
its group (1,805 cells in the mac_rx region for 596 registers). The wires
from the east strip into the band therefore wound round both regions through
chains of up to 181 buffers. The regions were cut back to strips 10.8 um
deep along the pin edges, and the band's region was dropped
(chambeshi_are-place-5).

.. list-table::
   :header-rows: 1

   * - figure
     - chambeshi_are-place-3
     - chambeshi_are-place-4
   * - WNS, TNS (ps)
     - -2,238.0, -7,320,484.7
     - -15,963.9, -10,258,492.5
   * - worst hold, ideal clocks (ps)
     - 13.1
     - 20.2
   * - global placement overflow
     - 0.0997
     - 0.0880
   * - cells (buffers)
     - 109,975 (72,186)
     - 179,459 (141,631)
   * - cell area (um2)
     - 15,157
     - 20,640

Nothing was routed.
