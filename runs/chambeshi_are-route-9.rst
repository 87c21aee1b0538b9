chambeshi_are-route-9: the top rebuilt on a new machine, its first DRC verdict
===============================================================================

``make layouts`` at commit b9f5b41 on the new machine (are_slice-signoff-4
has the slice's part): the top's synthesis, layout through the stock flow
with six threads (detailed routing 20 minutes, five rounds) and the
threshold ECO. The scripts are those of route-7; the slice under it is the
rebuilt are_slice-route-7 after its ECO, and the layout tool is version
0.25.0, so the layout is not a copy of route-7.

* Detailed routing leaves 24,880 violations after five rounds (route-7:
  25,740), most of them shorts and end-of-line spacing on M3 to M5.
* Sign-off's slack check before the ECO (``make eco-top``):
  setup -115.7 ps at SS on 183 endpoints, worst ingest_tdata[326] into
  u_ingest.in_chunk_nonzero[20]; hold -9.3 ps at SS (writeback_tready into
  u_wb_queue.count[0]) and -5.6 ps at FF on 6 endpoints (ingest_tdata into
  u_ingest.in_data). The ECO swapped 316 cells.
* Own checks on the final DEF: SLVT 10.2% of 126,915 cells (fill, decaps
  and taps aside); top channels 2.040 um at most. Both pass.

chambeshi_are-signoff-9: DRC
----------------------------

``signoff run signoff/chambeshi_are.toml --only drc --out
build/signoff/top_drc -j 11``, 70 minutes, beside are_slice-signoff-4. The
first DRC verdict of the top::

    FAIL  drc          3 of 15 items passed, 4200 s
      pass gds/wires, gds/cells, deck (258 rules)
      fail rule/M6.W.2     2587 of 'Max. vertical width of M6 : 640nm'
                           at (332.40, 83.27), (329.70, 88.67), (335.10, 88.67)
      fail rule/M5.S.2     1508 of 'Min. vertical spacing between M5 : 40nm'
      fail rule/M4.S.2     1270 of 'Min. horizontal spacing between M4 : 40nm'
      fail rule/V7.M7.EN.1  804 of 'Min. enclosure of V7 by M7 on at least two
                           opposite sides : 11nm'
      fail rule/V6.S.1-2-3  390 of 'Min. spacing between V6 : 45nm' (in the
                           grid's via arrays, give add_pdn_connect a wider
                           -cut_pitch)
      fail rule/V5.S.1-2-3  319, rule/M6.S.2 294, rule/V4.S.1-2-3 269,
                           rule/M7.S.2 210, rule/M3.S.6 4, rule/M6.AUX.3 4,
                           rule/M2.S.6 2
      note: the deck ran on 958 of the die's 4788 windows; --seed draws others
      note: 773285 markers lie in 18 rules that stock blocks break too, and
            are not judged

Diagnosis, from the marker positions only (the shapes were not opened):
the metal and cut spacing classes (M4.S.2, M5.S.2, M6.S.2, M7.S.2, V4 to V6
spacing, M2.S.6, M3.S.6) lie where the detailed router's violations lie,
beside the slices' port edges at about (290, 480) and (335, 88) um; they go
with the router's violations (design review T3, T4). M6.W.2 repeats at the
5.4 um pitch of the top's M7 straps over the slices, and V6 spacing and
V7.M7.EN.1 sit in the grid's via stacks: the grid's M6 to M7 and M7 to M8
connections need their own cut pitch and enclosure, which the next layout
sets. Nothing was changed in this session.

chambeshi_are-signoff-10: timing, electrical, parasitics and IR
---------------------------------------------------------------

``signoff run signoff/chambeshi_are.toml --only
slack,electrical,parasitics,ir --out build/signoff/top9_timing -j 4``, about
40 minutes::

    OPEN  slack        38 of 45 items passed
      fail setup/func/SS: -0.067366 ns, mac_tx_tready to
           u_tx_queue.u_head_gate.u_icg/ENA; 52 of 69778 endpoints miss, by
           0.7602 ns in all
      fail hold/func/SS: -0.009256 ns, writeback_tready to
           u_wb_queue.count[0]; 3 endpoints
      fail hold/func/FF: -0.006538 ns, ingest_tdata[179] to
           u_ingest.in_data[179]; 8 endpoints (the same in shift mode, and
           4 endpoints at TT)
    OPEN  electrical   26 pins over 0.32 ns at SS, worst 0.4782 ns at
                       slice_unit_enable[6][8]
    OPEN  parasitics   6 of 137632 loaded nets (the open nets)
    OPEN  ir           3.467% on VDD at slice 0, 3.285% on VSS at slice 7

Against route-7 after its ECO (chambeshi_are-signoff-6): setup improves from
-114.3 to -67.4 ps and from 59 to 52 endpoints, but hold, which route-7 met
by +3.7 ps, now misses by up to 9.3 ps on a few input ports' first
registers. Those paths run from a port straight into a register, whose hold
budget rests on the input delay and on the tree's insertion at that
register; the rebuild moved the registers and their tree branches. A hold
ECO stage (a delay cell at each failing register's input on the routed
database) is the next step; it was not run in this session.
