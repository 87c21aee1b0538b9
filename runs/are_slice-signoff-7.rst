are_slice-signoff-7: the revised slice signed off
=================================================

are_slice-signoff-6 failed ``port_buffers`` at ``scan_out[7]``. Commit
1e5700b gives every ``scan_out`` port a buffer of its own in the scan
stitch. ``make layouts-slice`` at that commit laid the slice out again
(synthesis, floorplan at 52.27% of the frozen outline, detailed routing
clean; the threshold ECO swapped 255 cells), and ``signoff run
signoff/are_slice.toml --out build/signoff/are_slice -j 4 --record`` signed
it off in 56 minutes, recording the moved figures in runs/signoff.csv::

    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-signoff-5 (before the revision)
     - are_slice-signoff-7
   * - setup at SS
     - +10.6 ps
     - +3.2 ps
   * - hold at FF, at SS
     - +3.3 ps, +22.4 ps
     - +4.9 ps, +19.5 ps
   * - static drop
     - 0.71%
     - 0.99%
   * - power
     - 56.4 mW
     - 58.0 mW
   * - die
     - 27,929 um2
     - 27,929 um2, the frozen outline
   * - signal ports
     - 2,367
     - 1,816
   * - sustained rate (bench)
     - 2.001
     - 2.0
   * - mutants caught
     - 26 of 30, 20 of 20
     - 26 of 30, 20 of 20

The worst slew is now 0.297 ns at SS against 0.32, on a hold buffer. The
top has not yet been laid out over this slice's views: the revised top's
layouts (chambeshi_are-route-12 to -15) used the views of
are_slice-signoff-6's layout, whose pins are the same.
