chambeshi_are-route-1: first clock tree and global route of the top
=====================================================================

The top's netlist (the slices as black boxes timed by their views from
are_slice-route-2) was placed on the trial floorplan, with the 70 um spine,
then given its scan chains, a clock tree and global routing for the first
time.

Two things stood out after the tree. The worst setup paths, about -1,000 ps,
ran from ``test_mode`` through the reset bypass into the AHB-Lite registers:
the flow left ``test_mode`` free along with ``scan_en``, so it timed that
bypass as data, though neither mode does. The flow now holds ``test_mode`` at
0, and cuts setup into the scan inputs, whose functional paths sign-off
times at 10 ns in shift mode or not at all.

Global routing then failed, all layers short along the spine. 17,988 nets
had to cross the edge of the spine's middle, from (271.3, 130.5) to
(342.6, 416.1) um, against 10,647 tracks; 14.5% of the die was over
capacity, up to 2,491% at (342.0, 205.2) um.

The spine's middle carries the ports of five slices (slices 2 to 5 on its
west side, 6 and 7 on its east side) and the four 512-bit buses along it.
The fix was to widen the spine to 140 um (chambeshi_are-route-2), which
doubles the tracks along it.
