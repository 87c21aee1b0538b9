are_slice-signoff-6: the revised slice, first layout and sign-off
=================================================================

The slice of the spine and merge revision with one transmit offer and the
shared output port (commits 7198b10 and 08de160), laid out by ``make
layouts-slice`` at commit 54fa9c9 (are_slice-route-8) and signed off by
``make signoff-slice SIGNOFF_JOBS=4`` in 58 minutes.

Synthesis gave 29,190 cells with 8,793 registers (are_slice-route-7:
29,457 and 8,767). The floorplan keeps the outline frozen at the RTL freeze
and the netlist fills it to 52.27%::

    Slice outline: 271.462 um of core width needed at 52%, 270.054 kept, 52.27% filled

The two-offer slice of commit c26d49c, with its second staging pair and a
separate output register, would have needed a core 283.068 um wide; the
same floorplan stops on it (``the netlist fills 54.48% of the frozen core,
not 52% within 0.5``), which is how the outline check was seen to fail.

Detailed routing ended with 0 violations. Sign-off's slack check before the
threshold ECO read -28.0 ps on 35 endpoints, worst ``rx_data[38]`` into
``rx_data_q[38]``; the ECO swapped 102 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - are_slice-signoff-5 (before the revision)
     - are_slice-signoff-6
   * - setup at SS
     - +10.6 ps
     - +4.7 ps
   * - hold at FF, at SS
     - +3.3 ps, +22.4 ps
     - +4.4 ps, +17.1 ps
   * - static drop
     - 0.71%
     - 0.98%
   * - power
     - 56.4 mW
     - 57.8 mW
   * - SLVT
     - 16.5%
     - 14.6% (``make check-targets-slice``)
   * - signal ports
     - 2,367
     - 1,816
   * - sustained rate (bench)
     - 2.001
     - 2.0

27 checks pass, DRC, LVS and the mutants among them. Two fail::

    FAIL  electrical   12 of 13 items passed
      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[7]
    FAIL  record       12 of 15 items passed
      fail power_mw: 57.846, recorded as 56.336 (within 1.13)
      fail timed_endpoints: 38700, recorded as 39698 (within 794)
      fail wire_length_um: 5.9161e+05, recorded as 6.6253e+05 (within 1.33e+04)

The scan stitch connected each ``scan_out`` port straight to its chain's
last flop, whose output also drives the slice's logic; placement's repair
had buffered the other seven ports by chance. Commit 1e5700b gives every
``scan_out`` port a buffer of its own. The record figures moved because the
design changed, and are recorded anew by the next run.
