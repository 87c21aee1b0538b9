chambeshi_are-signoff-3: timing of the trunk layout
===================================================

``signoff run signoff/chambeshi_are.toml -D work=build/flow/top5 --only
parasitics,slack,electrical,clocks`` at ``-j 6`` on chambeshi_are-route-6
(the clock trunk and delay lines, chains through the slices first, built by
commit eadc5d5's scripts), with the slices' views and GDS of
are_slice-route-6 after its ECO. Output in build/signoff/top6.

Results::

    OPEN  parasitics   8 of 138131 loaded nets have no or partial parasitics
    OPEN  electrical   slew/func/SS: 45 pins over; worst
                       u_tx_queue.g_entry[5].stored[281]$_DFF_P_/SI 0.612 ns
    OPEN  slack        39 of 45 items passed
      setup/func/SS:  -0.16834 ns, u_receive.r0_user[2]$_DFF_P_/QN to
                      u_receive.r1_unit[7]$_DFF_P_/D; 116 of 69714 endpoints
      hold/func/TT:   -0.007801 ns, ingest_tdata[453] to u_ingest.in_data[453]/D; 2 endpoints
      hold/func/FF:   -0.012204 ns, same path; 10 endpoints
      hold/shift/SS:  -0.013618 ns, u_control.hold_word[23] to u_ahb_slave.ahb_hrdata[23]/D; 13 endpoints
      hold/shift/TT:  -0.007801 ns; 39 endpoints
      hold/shift/FF:  -0.019828 ns, u_ahb_slave.config_unit_enable[91] to
                      u_control.capture_unit_enable[91]/D; 164 endpoints

The ``clocks`` check had not reported when this pass landed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-3 (chambeshi_are-signoff-2)
     - route-6 (this run)
   * - setup, func SS
     - -189.9 ps, 469 endpoints
     - -168.3 ps, 116 endpoints, TNS -4.54 ns
   * - hold, func FF
     - -37.5 ps, 61 endpoints
     - -12.2 ps, 10 endpoints
   * - hold, shift SS / FF
     - -370.8 ps / -272.3 ps
     - -13.6 ps / -19.8 ps
   * - slew over 0.32 ns at SS
     - 37 pins, worst 0.578 ns
     - 45 pins, worst 0.612 ns
   * - nets without full parasitics
     - 5
     - 8
   * - top's cells (layout), hold buffers
     - 157,255, about 34,600
     - 127,414, 14,387

The shift-mode hold misses, which were the hclk tree reaching its registers
about 420 ps before the clk tree, are now 14 to 20 ps: the hclk line puts
the two trees 9 to 10 ps apart at each corner, and the paths that miss are
the held-word and configuration crossings between them, which the flow does
not time in shift mode. The functional hold misses are 10 ingest port bits at
FF. The worst setup path runs from ``u_receive.r0_user`` through a carry
chain of seven full adders into ``u_receive.r1_unit``; its registers are
clocked 75 ps apart at SS (r0's root after r1's), and 0.19 ns of hold delay
cells that the repair on the global routes put at its end take the rest.
Two input ports into far registers follow. The slew faults lie in the congested
spine beside the merges. Flat timing and the boundary skew were not measured
on this layout in this pass.
