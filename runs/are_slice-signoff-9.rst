are_slice-signoff-9: the mended slice signed off
================================================

``signoff run signoff/are_slice.toml --out build/signoff/are_slice -j 6
--record`` on are_slice-route-10 (commit 6f95464, RTL of c863589), in 23
minutes, with the top, the eight-cycle spacing check and the new stall runs
in its bench::

    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS are_slice: 28 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-signoff-7 (before the mend)
     - are_slice-signoff-9
   * - setup at SS
     - +3.2 ps
     - +10.2 ps
   * - hold
     - +4.9 ps
     - +4.2 ps
   * - static drop, VDD and VSS
     - 0.99%
     - 0.71%, 0.71%
   * - power
     - 58.0 mW
     - 58.0 mW
   * - synthesized cells
     - 29,183
     - 28,504
   * - signal ports
     - 1,816
     - 1,822
   * - worst slew at SS
     - 0.297 ns
     - 0.293 ns

The DRC deck ran on 62 of the die's 308 windows, as the check draws them.
The figures were recorded in runs/signoff.csv.
