chambeshi_are-signoff-18 to -20: whole sign-offs of route-28 to route-30
=======================================================================

Each is ``signoff run signoff/chambeshi_are.toml --out
build/signoff/chambeshi_are -j 11 --record`` on the base top of the
present RTL, with the slice's whole run are_slice-signoff-10 in
build/signoff/are_slice; a run takes about 1 h 40 min.

- chambeshi_are-signoff-18, route-28 at commit 2a2767e: stopped after its
  slack check had failed, with the 18 checks run by then passing. Hold in
  scan shift mode at FF missed by 6.6 ps on one endpoint,
  ``u_control.acknowledge`` into ``u_ahb_slave.u_acknowledge_sync.first_stage``,
  which the functional hold sessions do not time. Setup met.
- chambeshi_are-signoff-19, route-29 at commit be40795: SIGNOFF PASS, 29
  checks passed. Setup +0.7 ps at SS (``ingest_tdata[170]`` into
  ``u_ingest.in_data[170]``), hold +5.0 ps, port skew 37.1 ps, IR 1.21%,
  564.2 mW. Its flat timing (chambeshi_are-flat-6) then missed core skew
  (105.65 ps), which route-30 mends.
- chambeshi_are-signoff-20, route-30 at commit 0140d19, the run whose
  figures the README gives::

    PASS  slack        45 of 45 items passed, 1089 s
    PASS  ir           2 of 2 items passed, 1840 s
    PASS  clocks       16 of 16 items passed, 3004 s
    PASS  lvs          7 of 7 items passed, 3521 s
    PASS  routing      6 of 6 items passed, 5355 s
    PASS  drc          3 of 3 items passed, 5581 s
            note: the deck ran on 958 of the die's 4788 windows; --seed draws others
            note: 632111 markers lie in 16 rules that stock blocks break too, and are not judged
    figures: bench_cycles_per_block=2 synth_cells=46258 die_area_um2=4.7281e+05
      core_area_um2=3.0129e+05 cell_area_um2=15367 wire_length_um=3.9886e+06
      power_mw=564.22 period_ns=0.8888 setup_slack_ns=0.000185
      hold_slack_ns=0.005038 timed_endpoints=1.0809e+05 exceptions=12
      excepted_endpoints=952 max_delays_ns=0.888
    SIGNOFF PASS chambeshi_are: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

  Every other check passed too: lock, size, structure, design, bench,
  crossings, placement, coverage, equiv, rtl, gatesim, mutants, power,
  grid, macros, parasitics, electrical, corners, exceptions, constrained,
  sdc, levels and goals. The record check wrote the 14 figures above to
  runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - item
     - route-30 (chambeshi_are-signoff-20)
   * - setup at SS
     - +0.2 ps, ``ingest_tdata[510]`` into ``u_ingest.in_data[510]``
       (route-29: +0.7 ps at bit 170; the core skew rounds' 21 threshold
       swaps took bit 170 up and left bit 510 the worst)
   * - hold
     - +5.0 ps at FF (both modes); +13.0 ps at SS
   * - port skew at SS, clk
     - 37.8 ps (at most 44.4)
   * - clock skew (sign-off's reading over the top's registers)
     - 113.3 ps (route-29: 123.9 ps); sign-off does not judge it, and flat
       timing reads 95.0 ps over every register of the hierarchy
   * - static IR drop
     - at most 1.21% on either rail (8.4 mV), against the top's 2%
   * - DRC, LVS, routing
     - pass; DRC on 958 of 4,788 windows
   * - power
     - 564.2 mW, of which 462.7 mW in the slices and SRAMs
