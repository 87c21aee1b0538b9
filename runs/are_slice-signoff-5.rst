are_slice-signoff-5: the slice rebuilt with the ECO's reading order
==================================================================

``make layouts`` at commit 452a5b7 rebuilt the slice's threshold ECO, since
commit 44f18d8 changed the order in which flow/common/eco_vt_swap.tcl reads
the extraction and the constraints. The routed slice itself is
are_slice-route-7, unchanged. Sign-off's slack check before the ECO read
setup +15.1 ps and hold +3.3 ps, and the ECO now swapped 15 cells (25 with
the old reading order).

``make signoff-slice SIGNOFF_JOBS=4`` (``signoff run signoff/are_slice.toml
--out build/signoff/are_slice -j 4``), beside the top's layout, took
60 minutes::

    PASS  slack        36 of 36 items passed, 997 s
    PASS  ir           2 of 2 items passed, 2114 s
    PASS  drc          3 of 3 items passed, 3529 s
          note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3616 s
    SIGNOFF PASS are_slice: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-signoff-4
     - are_slice-signoff-5
   * - setup at SS
     - +15.1 ps
     - +10.6 ps
   * - hold at FF, at SS
     - +3.3 ps, +22.4 ps
     - +3.3 ps, +22.4 ps
   * - static drop
     - 0.71%
     - 0.71%
   * - die
     - 272.214 x 102.600 um
     - 272.214 x 102.600 um (27,929 um2)
   * - mutants caught
     - 26 of 30
     - 26 of 30 (survivors 14, 19, 23 and 25)

Setup after the ECO (+10.6 ps) is 4.5 ps under the slack check's +15.1 ps
before it, so the 15 swaps cost setup somewhere; the paths were not
compared. The run also gives the top's IR check the slices' power (56.4 mW
each).
