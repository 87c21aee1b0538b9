chambeshi_are-signoff-7: LVS, routing and levels of route-7 after its ECO
=========================================================================

``signoff run signoff/chambeshi_are.toml -D work=build/flow/top7e --only
lvs,routing,levels --out build/signoff/top7e_layout -j 4``, started at 02:37
once the whole run of route-6 (chambeshi_are-signoff-4) had stopped before
these checks, and run beside the timing runs, the grid trials and CI.

Results::

    FAIL  lvs          5 of 7 items passed
      shorts: 792 shorts: VSS to _011735_ to _011737_ to _011802_, net50632
              to net59166 to net70036 to net70526, and 790 more
      opens:  6 of 138427 nets open: net72575 (_095249_/C1 on M1 at 358.101
              167.787 um does not reach rebuffer35482/A), net35540
              (_094322_/A1 on M1 at 276.237 470.727 um), and 4 more
    FAIL  routing      3 of 46 items passed
      opens:  the same 6 signal nets
      rules:  42 classes, 27,826 markers in routing/violations.txt (6,833
              shorts; corner spacing, cut shorts, end-of-line spacing)
    FAIL  levels       1 of 2 items passed: the slice's whole run passes on
                       the same GDS and RTL (are_slice-signoff-3), and the
                       pending row chambeshi_are:levels must go

levels passes: the top reads each slice as the GDS and views that
are_slice-signoff-3 signed off. The routing check took about two hours of
this run.

LVS reads the GDS's metal and vias against the database (the kit has no
LVS deck; no device is extracted). Its shorts and opens are the detailed
router's: 25,740 violations after five rounds, most of them shorts and
end-of-line spacing beside slice 1's port edge, and the six nets that it
left open, which the parasitics check also lists. Design review T3 and T4
hold the cause and the RTL change that it calls for.
