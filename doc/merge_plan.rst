Spine and merge revision
========================

In the next revision of the top, every slice joins the transmit and
write-back buses through gates in the middle of the spine, and the fill and
receive buses fan out from two spine registers each. A slice's transmit and write-back beats leave through one
output port, so a slice brings 1,816 ports to its edge instead of 2,367. The
top no longer keeps a fill and a receive register for each slice or a head
register in either output queue, and every transmit beat passes two group
registers on its way to the ring. The top comes to about 42,000 cells. The
latency bounds are met exactly (4, 6 and 4 cycles, counted from capture to
capture at the ports). A slice still holds one transmit offer at a time, but
the top now decides from the offer wire, so a slice can offer again 3 cycles
after its last offer instead of 4. The slice keeps the outline frozen at the
RTL freeze.

The derivation uses the RTL at commit e642c7c, the floorplan scripts in
flow/chambeshi_are/ and the platform's technology LEF. Figures from layouts
and simulations name their run. "The rebuild" below is the top placed and
globally routed by ``make layouts`` at commit e642c7c, read from its
placement DEF and congestion report. It is not yet recorded in runs/.
Coordinates are those of the present die, which the revision keeps, since
the slice keeps its outline of 272.214 by 102.600 um.

Geometry
--------

These positions come from geometry.tcl, slices.tcl and pins.tcl. Coordinates
are in um, and y grows northward.

.. list-table::
   :header-rows: 1

   * - object
     - where
   * - slice outline
     - 272.2 by 102.6, port edge 102.6 long, slices 104.64 apart
   * - slices 0 to 5 (west, R0)
     - port edge at x = 272.2, bottom at y = 523.6, 418.9, 314.3, 209.7,
       105.0, 0.4
   * - slices 6 and 7 (east, MY)
     - port edge at x = 412.2, bottom at y = 105.0 and 0.4
   * - spine
     - x 272.2 to 412.2 (140 wide), full height 626.7
   * - band, east strip
     - x 412.2 to 754.5 by y 207.6 to 313.5; x 684.5 to 754.5 by y 0 to 207.6
   * - ingest pins
     - notch west face (x = 412.2), y 417 to 526
   * - write-back pins
     - notch south face (y = 313.5), x 530 to 636
   * - ``mac_tx`` pins
     - south edge, x 312 to 372
   * - ``mac_rx`` pins
     - east edge, y 47 to 161

Routing supply
--------------

The top routes signals on M2 to M7. Pitches come from the technology LEF and
the platform's track script. The power losses come from grid.tcl as the
placed DEF of the rebuild draws it:

- M2 carries a rail on one of its seven tracks in each 270 nm row.
- M5 has a 0.12 um strap every 2.7 um (52 across the spine), with VDD and
  VSS alternating.
- The M2-to-M5 stacks put a 0.10 by 0.024 um M4 pad and a 0.08 um wide M3
  pad at every rail under a strap. A horizontal M4 wire longer than 5.4 um
  meets such a pad unless its track keeps 48 nm clear of the rails. With the
  M4 tracks at 12 nm plus multiples of 48 nm and the rails every 270 nm, 29
  or 30 of every 45 tracks do.
- The M5-to-M8 stacks (``VIA56_25_1``) put a 0.046 by 1.93 um M6 pad and a
  0.14 um wide M7 pad wherever an M5 strap crosses an M8 strap of its own
  net. Every M6 track under an M8 strap (2 um of each 5.4 um) is closed to
  long horizontal wires.

The cell pins of the top's rows are reached through M2 and M3, so half of
those two layers is counted for wires that cross a region. The router keeps
back 25% of every layer, which is the platform's global-routing setting and
appears in the rebuild's log.

.. list-table:: Tracks per um of boundary
   :header-rows: 1

   * - layer
     - direction
     - pitch (nm)
     - tracks per um
     - after power
     - after pin access
     - after reserve
   * - M2
     - H
     - 7 per 270 row
     - 25.9
     - 22.2
     - 11.1
     - 8.3
   * - M3
     - V
     - 36
     - 27.8
     - 26.3
     - 13.2
     - 9.9
   * - M4
     - H
     - 48
     - 20.8
     - 13.4
     - 13.4
     - 10.0
   * - M5
     - V
     - 48
     - 20.8
     - 19.4
     - 19.4
     - 14.5
   * - M6
     - H
     - 64
     - 15.6
     - 9.8
     - 9.8
     - 7.4
   * - M7
     - V
     - 64
     - 15.6
     - 14.1
     - 14.1
     - 10.6

A horizontal cut across the spine is crossed on M3, M5 and M7. These layers
offer 35.0 tracks per um, so a 140 um cut offers 4,900 and a 25 um strip
beside a port edge offers 875. A vertical boundary is crossed on M2, M4 and
M6, which offer 25.7 per um, or 34.1 without the pin-access term.

The rebuild's global router counts 26 to 27 tracks on each 0.57 um gcell edge
of the spine for wires that cross it horizontally (45.6 to 47.4 per um). That
is the raw 62.3 tracks per um of M2, M4 and M6 less the 25% reserve (46.7 per
um), so the router does not see the rail, pad and pin-access losses of this
table, and a route without overflow does not show that a region fits. The
region check after global routing therefore counts the routed wires on each
layer against the supply derived here, and the first layout of the revision
reports the router's capacity per layer in the spine.

A slice's port pins lie on M4 and M6. Its 102.6 um edge holds 2,137 M4
tracks and 1,603 M6 tracks. The slice's 20 M6 power pins take 6 tracks each,
which leaves 3,620 tracks, or 2,715 after the reserve. The pin wires then
run 30 to 110 um into the spine, where the same edge offers 102.6 x 25.7 =
2,637 tracks. The lower figure is the port edge's supply.

Present demand
--------------

Each slice has 2,367 signal ports at N = 12: ``fill_*`` 554, ``rx_*`` 585,
``tx_*`` 588, ``wb_*`` 554, ``cfg_*`` 33, ``pop_*`` and ``status_*`` 33,
clock, reset, test and scan 20. The transmit and write-back merges
(are_top_merge) OR the buses of slices 0 to 2 in one register each, and of
slices 3 to 7 in another. spine_regions.tcl holds those four registers in
boxes level with slice 1 (transmit y 455 to 475, write-back 395 to 415) and
slice 4 (125 to 145, 185 to 205). The placer puts the merge gates beside the
boxes at the west port edge. Slices 0 and 1 therefore bring their transmit
and write-back buses down along the edge, and slice 2 brings its own up. The
fill and receive buses fan out from two spine copies to a register for each
slice. In the rebuild that register stands up to 190 um from its slice
(``f2_data`` of slice 0 at y 432, while its pins are at 527 to 551).

.. list-table:: Present demand against supply
   :header-rows: 1

   * - region and boundary
     - supply
     - wires that must cross
     - share
   * - slice port edge, 102.6 um
     - 2,637
     - 2,367 port pins
     - 90%
   * - 25 um beside slice 1's port edge, cut at y = 470
     - 875
     - 1,696 derived (slice 0's ``tx`` 588 and ``wb`` 554, slice 1's ``wb``
       554, down to the north merges); 1,763 nets in the rebuild's placement
     - 194 to 201%
   * - 25 um beside slice 4's port edge, cut at y = 156
     - 875
     - 1,142 derived (slice 3's ``tx`` down, slice 5's ``wb`` up); 1,133
       placed
     - 129%
   * - spine at slice 1, cut at y = 470
     - 4,900
     - 4,435 placed
     - 91%
   * - spine at slices 4 and 6, cut at y = 150
     - 4,900
     - 5,894 placed
     - 120%
   * - band, west boundary (105.9 um)
     - 2,720
     - 1,725 placed
     - 63%
   * - east strip, top (70 um)
     - 2,450
     - 620 placed
     - 25%

The failure lies in the 25 um strips. Twice as many wires must run
vertically beside slice 1's edge as the strip has tracks, and that is where
chambeshi_are-route-7 left 10,062 of its violations. route-9 left 24,880,
most on M3 to M5. The rebuild's global routing is tightest at (271.3, 469.7),
at 137%. Widening the spine (chambeshi_are-route-2) gave the merges more
tracks in the middle but none beside the edge. At the port edges, the pins
alone take 90% of the horizontal tracks that lead into the spine
(design review T4).

Revised slice port
------------------

Neither ingest nor ``mac_rx`` can be stalled, and a batch (up to 18 beats) or
a run of replies (up to 24 beats for a slice's 12 units) lands on one slice
at the stream's full rate. A narrower fill or receive port would therefore
need the top to hold about a burst for each slice, 2,048 to 6,144 flops each.
The outgoing beats are different, because the top's grants decide when they
leave. The two outgoing ports become one, which a slice uses for either
stream in any cycle. This is as far as the port narrows while every stream
keeps its rate. It stays well above the requirements' expectation of about
700 nets, which would carry only one 512-bit stream.

.. list-table:: Slice port groups
   :header-rows: 1

   * - group
     - present
     - revised
     - change
   * - ``fill_*``
     - 554
     - 554
     - ``fill_early`` now marks every ingest beat for the slice while the
       engine runs, two cycles before that beat would land. A beat that the
       scan then drops leaves a mark with no beat.
   * - ``rx_*``
     - 585
     - 585
     - a reply for a disabled unit now reaches the slice, which drops it as
       unmatched and counts it in ``status_drop``, as ``DROPPED`` counts it
       today
   * - ``tx_*`` and ``wb_*``
     - 588 + 554
     - ``out_*`` 586 and 5 handshakes
     - one output port: ``out_valid``, ``out_writeback``, ``out_first``,
       ``out_last`` and ``out_kind`` from registers, ``out_unit``,
       ``out_index``, ``out_next``, ``out_scale``, ``out_seq`` and
       ``out_data`` through one AND-OR gate from the launch registers, plus
       ``tx_offer``, ``tx_offer_single``, ``tx_grant``, ``wb_offer`` and
       ``wb_grant``
   * - ``cfg_*``, ``pop_*``, ``status_*``, clock, reset, test, scan
     - 86
     - 86
     - none
   * - all signal ports
     - 2,367
     - 1,816
     -

A slice holds one transmit offer at a time, as the present slice does, and
makes its next offer only once the grant of the held one is captured. It
keeps its present launch registers. The transmit pair is a register that
holds row 0 and then row 1, a staging register for row 1, and the header.
The write-back pair is built the same way. The port is a 2:1 selection of the
two, one AND-OR gate a bit, under a stream select for each stream. A select
loads at the launch edge g + 2 from the captured grant, and the slice keeps
16 copies of each to split the fanout. A select loaded at the capture edge
g + 1 would be set while the other stream's second beat may still be on the
port. Fields that a stream does not use are 0. The port needs no register of
its own, and the slice no second staging pair.

This plan first gave the slice two transmit offers, which needed a second
staging pair (1,024 flops) and an output register (586). That slice (RTL of
commit c26d49c, synthesized at commit 2d9bbba) has 30,695 cells and 10,347
registers and needs a core 283.068 um wide at 52%, a die of 29,264 um2. The slice's locked limits hold the die to 27,930 um2, the outline
of the RTL freeze, so it cannot be built (Faults of the present plan found
here). The slice of commit 7198b10 has 29,190 cells and 8,793 registers. Its
14,082.8 um2 of cells and SRAMs, every flop counted as the scan flop that
replaces it, fill the frozen core of 270.054 by 100.440 um to 52.27% (``make
floorplan-slice``). The floorplan stops when a netlist fills the core to
other than 52% within half a point, so about 60 um2 of cells remain before
52.5%.

The pins along the port edge run, from the edge's south end: ``out_*`` and
handshakes (0 to 33.5 um), ``rx_*`` (to 66) with ``clk`` at 51.3, ``fill_*``
(to 96.5) and the rest (to 101.5).

An offer is never withdrawn. When ``cfg_run`` falls the slices make no new
offers, the top goes on granting every offer it holds, and every granted
packet is sent. The engine is stopped and idle once neither arbiter holds an
offer, all granted room has come back and every slice reports idle. This
replaces the slice's drain count and the arbiter's clearing of its offers at
a stop. A stop that cleared an offer on one side only could leave a staged
request that is never granted, or a grant for a request that is gone, and
room that never comes back.

The top decides which slice sends on which stream. Both arbiters decide at
the edge after a slice's offer register, from the offers they hold and from
the offer wires of that cycle. A grant at edge g puts a packet's first beat on
the slice's port in the cycle after edge g + 2, and a second beat one cycle
later. The transmit arbiter decides first, and these rules keep the two
streams apart on every slice's port while keeping ``mac_tx`` busy.

.. list-table:: Rules for the shared output port
   :header-rows: 1

   * - rule
     - arbiter
     - does not grant
     - because
   * - T1
     - transmit
     - a slice that write-back granted one cycle earlier
     - the beats would meet at the port
   * - T2
     - transmit
     - a slice whose write-back offer has waited 32 cycles, while write-back
       has room for two beats
     - write-back must not wait without limit behind a slice that transmit
       keeps granting
   * - W1
     - write-back
     - the slice that transmit grants in the same cycle, or granted a
       two-beat packet one cycle earlier
     - the beats would meet at the port
   * - W2
     - write-back
     - a slice whose one transmit offer is pending, or arriving on its
       ``tx_offer`` wire in this cycle, unless transmit grants a two-beat
       packet in this cycle, another slice still holds a transmit offer that
       transmit may grant in the next cycle, or the slice's write-back offer
       has waited 32 cycles
     - the grant would stop transmit from granting that slice in the next
       cycle (T1)

The age in T2 and W2 is that of the slice's write-back offer, counted from
the cycle its ``wb_offer`` arrives. It is 32 rather than 16 cycles because,
with all eight slices offering, the write-back round robin alone can keep an
offer waiting 16 cycles. In a backlog, transmit grants a two-beat packet every
other cycle and write-back grants in the same cycles, so both streams keep
their full rate.

A write-back grant can still cost ``mac_tx`` a cycle in two cases, which the
workload runs count (see Sustained rate). Under T2, when the aged slice is
the only one with a transmit offer, transmit loses two cycles. And when
write-back grants a slice that holds no transmit offer, and that slice's first
offer arrives in the next cycle while no other slice holds one, T1 delays its
grant by a cycle. For example, slice 5 alone has a ready unit, transmit
granted slice 2's last two-beat packet at edge 7, and slice 5's offer register
loads at edge 8. Write-back may grant slice 5 at edge 8, and transmit then
grants it at edge 10 instead of 9.

Revised top structure
---------------------

Every chain gate stands in a box in the middle of the spine, level with the
output pins of its slices, so a slice's port wires run horizontally into the
gates. Each gate box also holds the stream selects of its slices (see Reach
and register stages).

- Transmit. Slice 0's output bus comes down to the gates of slice 1
  (y 419 to 452), which take the transmit beat of slice 0 or slice 1 (AO22).
  The chain goes on to ``A_N`` (y 362 to 386), where slice 2's beat joins
  (AO21). Slices 3, 4 and 6 join in ``A_M`` (AO222), level with the pins of
  slices 4 and 6, and slices 5 and 7 in ``A_S`` above the transmit ring.
  ``A_N``, ``A_M`` and ``A_S`` meet in ``A_Q``, which writes the ring. Every
  transmit beat therefore passes exactly two top registers before the ring.
- Write-back. The gates of slice 1 also start the north write-back chain,
  which ends in ``W_N`` (y 386 to 410) with slice 2's beat. The south chain
  starts at the gates of slices 5 and 7 and ends in ``W_S`` beside ``A_M``,
  which also takes slices 3, 4 and 6. ``W_N`` and ``W_S`` write the
  write-back ring in the band, so every write-back beat passes one group
  register.
- Fill. The ingest register and ``s2`` stay at the ingest pins. The decision
  launches into ``F0``, which feeds ``FN``. ``FN`` drives the fill pins of
  slices 0 to 2 and, through an inverter, the register ``FS``, which drives
  slices 3 to 7. The per-slice fill registers are gone.
- Receive. ``r0`` stays in the east strip and ``r1`` in the band. ``r2`` in
  the spine drives the receive pins of slices 2 to 7 and, through an
  inverter, the register ``r3N``, which drives slices 0 and 1. The per-slice
  receive registers, with their unit-enable copies, are gone.

Replies reach slices 2 to 7 a cycle sooner than slices 0 and 1. Fill beats
reach slices 3 to 7 a cycle later than slices 0 to 2, and their
``fill_early`` passes one more 1-bit register. Each slice has a port of its
own, so nothing collides.

Buses may run on the vertical layers of the 25 um strips beside the port
edges. The port wires cross a strip horizontally on M4 and M6, so its M3, M5
and M7 are free for buses passing by. The strips overflowed in the present
design because its merge gates stood at the edge and drew every slice's bus
along it (194% of a strip's supply beside slice 1). Now each strip is held to
70% of its 875 tracks like any other region, and a cut across the spine offers
its full 4,900. In the table below, a bus that ends within a row counts with
the bits that cross the cut, for ends spread evenly over their box, and the
figure is the largest at any cut of the row.

.. list-table:: Vertical buses at each horizontal cut of the spine (revised)
   :header-rows: 1

   * - y range
     - buses
     - wires at the busiest cut
     - with 470 control wires, share of 4,900
   * - 0 to 55
     - slices 5 and 7 to their gates, ``A_Q`` to the ring, ``r2``
     - 2,356
     - 2,826, 58%
   * - 55 to 105
     - ``FS``, ``r2``, ``A_N``, ``A_M`` and ``A_S`` to ``A_Q``, ``A_Q``,
       south write-back chain
     - 2,890
     - 3,360, 69%
   * - 105 to 139
     - ``FS``, ``r2``, ``A_N``, slice 3's ``out``, ``A_M``, ``W_S``, south
       write-back chain
     - 2,890
     - 3,360, 69%
   * - 139 to 210
     - ``FS``, ``r2``, ``A_N``, slice 3's ``out``, ``W_S``
     - 2,880
     - 3,350, 68%
   * - 210 to 250
     - ``FS``, ``r2``, ``r1`` to ``r2``, ``A_N``, slice 3's ``out``
     - 2,814
     - 3,284, 67%
   * - 250 to 310
     - ``FN``, ``FS``, ``r2``, ``A_N``, ``W_N``
     - 2,329
     - 2,799, 57%
   * - 310 to 362
     - ``FN``, ``r2``, slice 2's ``out``, ``A_N``, ``W_N``
     - 2,880
     - 3,350, 68%
   * - 362 to 419
     - ``FN``, ``r2``, north chains, slice 2's ``out``, ``W_N``
     - 2,880
     - 3,350, 68%
   * - 419 to 452
     - ``FN``, ``r2``, ``r3N``, north chains, ``out`` of slices 0 and 1,
       ``s2`` to ``F0``
     - 2,304
     - 2,774, 57%
   * - 452 to 557
     - ``FN``, ``r3N``, slice 0's ``out``, ``s2`` to ``F0``
     - 2,009
     - 2,479, 51%
   * - 557 to 626.7
     - ``FN``, ``r3N``
     - 1,146
     - 1,616, 33%

Control wires add about 470 at any cut. These are the 116 configuration bits,
up to 264 status and pop bits, 40 handshakes, 24 valid and early bits, 8 scan
links, and the reset and run copies and stream selects.

.. list-table:: Revised demand against supply
   :header-rows: 1

   * - region and boundary
     - supply
     - wires that must cross
     - share
   * - slice port edge
     - 2,637
     - 1,816
     - 69%
   * - spine, any horizontal cut
     - 4,900
     - at most 2,890 + 470
     - 69%
   * - 25 um strip beside a port edge, vertical
     - 875
     - about 580, what the 90 um between the strips does not take at 70%
     - 66%
   * - band, west boundary
     - 2,720
     - 1,694 (``r1`` to ``r2``, ``W_N`` and ``W_S`` to the ring) + 50
     - 64%
   * - east strip, top
     - 2,450
     - 597 + 10
     - 25%

Each region's demand stays at or under 70% of its supply, which leaves the
rest to the top's own logic and clock. The margin is small in the spine's
busiest rows, 3,360 of the 3,430 wires that 70% allows. If global routing
overflows there, the spine is widened by 20 um, which gives every cut 5,600
tracks and puts those rows at 60%. If it overflows at a port edge, the 32
static configuration bits are loaded serially (saving 30 pins). The layout
starts detailed routing only after a check of the global routes shows every
region of this table within its supply, buses, logic and clock together
(doc/specification.rst, Routing supply and demand).

Reach and register stages
-------------------------

Two placement runs give the delay of a repaired 512-bit bus at SS. In
chambeshi_are-place-14, ``r0_data`` to ``r1_data`` ran 600 um at
-222.0 ps. In chambeshi_are-place-20, ``north_beat`` to a ring entry ran
653 um through 9 cells at -471.2 ps. Both work out to 1.7 to 1.9 ps per um,
and the plan uses 1.9 ps per um on any layer.

A register-to-register hop has 888.8 ps less 27 ps of uncertainty, 50 ps of
clock to output, 25 ps of setup and 45 ps of derate (design review T14). A hop
between a top register and a slice pin has the top's 600 ps share of the
slice's boundary budget (constraints/are_slice.func.sdc). The slice's side of
that budget carries the 27 ps of uncertainty, because the slice's constraints
check both directions against a clock that has it. The top's side carries
the 45 ps of derate and either its own register's clock to output (into the
slice) or its setup (out of the slice).

.. list-table:: Reach of a hop at 1.9 ps per um
   :header-rows: 1

   * - hop
     - time
     - wire
   * - top register to top register
     - 742 ps
     - 390 um
   * - top register to slice pin
     - 505 ps
     - 265 um
   * - slice pin to top register
     - 530 ps
     - 278 um
   * - each chain gate
     - 25 ps
     - 13 um

The offer, grant and select bits are single wires, which
chambeshi_are-route-2 put at about 60 ps for 260 um. The arbiter stands at
about (342, 300). An offer from the farthest slice (about 340 um) reaches it
in about 80 ps, which leaves about 450 ps of the 530 ps for the transmit
decision and the write-back decision that follows it.

The chain gates take their selects from registers in the top, not from the
slices' pins, which would add a 1,150-input buffer tree to the longest hop.
At a grant at edge g the top knows which slice sends on which stream from
g + 2. A register in the arbiter passes each grant on at g + 1, and one
select register per slice and stream, copied 8 times in its gate box (about
75 gate inputs a copy), loads at g + 2 and holds for a second beat. No gate
box is more than 253 um from the arbiter.

.. list-table:: 512-bit register stages of the revised top
   :header-rows: 1

   * - stage
     - bits
     - place (um)
     - longest wire in, out (um)
     - what needs it
   * - ingest input register
     - 589
     - ingest strip
     - 0, 40
     - the port's own register (400 ps input budget)
   * - ``s2``
     - 556
     - ingest strip
     - 10, 40
     - the zero test needs both beats
   * - ``F0``
     - 556
     - (380, 470)
     - 40, 80
     - the early lead: ``fill_early`` can come from the input register at
       the earliest, so three registers must follow it
   * - ``FN``
     - 556
     - (300, 470)
     - 80, 178 to the pins of slices 0 to 2, 262 to ``FS``
     - distance and the early lead
   * - ``FS``
     - 556
     - (342, 250)
     - 262, 254 to the pins of slices 3 to 7
     - distance: ``FN`` to slice 5 is 431
   * - ``r0``
     - 597
     - east strip
     - 0, 245
     - the port's own register (355 ps, ECO 445 ps)
   * - ``r1``
     - 589
     - (650, 250)
     - 245, 345
     - range compare, and distance: ``r0`` to the spine is 493
   * - ``r2``
     - 588
     - (340, 215)
     - 345, 253 to the pins of slices 2 to 7, 255 to ``r3N``
     - distance
   * - ``r3N``
     - 588
     - (300, 430)
     - 255, 187 to the pins of slices 0 and 1
     - distance: ``r2`` to slice 0 is 442
   * - ``A_N``, ``W_N``
     - 596, 554
     - x 302 to 337 and 347 to 382, y 315 to 348, level with slice 2's
       output pins
     - about 240 from slice 0 through 2 gates, about 230 to ``A_Q``
       through 1, up to 210 to the write-back ring through 1
     - distance: slice 0 to the far end of the transmit ring is 670
   * - ``A_M``, ``W_S``
     - 596, 554
     - x 320 to 365, y 105 to 139
     - 231 from slice 3 through 1 and 2 gates, 231 from slices 5 and 7
       through 2, 106 to ``A_Q``, 345 to the write-back ring
     - equal transmit latency; distance for write-back
   * - ``A_S``
     - 596
     - x 302 to 382, y 34 to 45, over the gates of slices 5 and 7
     - about 30 from slices 5 and 7 through 1 gate, 60 to ``A_Q``
     - equal transmit latency
   * - ``A_Q``
     - 596
     - x 292 to 392, y 96 to 106, with its input gates
     - about 230 from ``A_N``, up to 50 to the ring
     - the second transmit stage
   * - transmit ring, 8 entries, and skid
     - 4,768 + 596
     - the spine's width, y 45 to 96, with its read logic
     - local
     - room for every granted beat: a grant's room returns 9 cycles later,
       so 10 slots are the ring, the skid and the port register
   * - write-back ring, 6 entries, and skid
     - 3,324 + 554
     - band, x 413 to 480, y 240 to 290
     - 181 to the port register through 2 gates
     - as above, 7 cycles and 8 slots
   * - transmit and write-back port registers
     - 596, 554
     - at the pins
     - local
     - the ports' own registers

The tightest hops are slices 3, 5 and 7 to ``W_S`` (257 of 278 um, slices 5
and 7 through their pair gate at their pins), ``FS`` and ``r2`` to slice 7
(254 and 253 of 265) and slice 0 to ``A_N`` (about 240 of 278, with its
gates). The foot of the spine
(y 0 to 105) holds the transmit ring with its skid and port register,
``A_S``, ``A_Q`` and the gates of slices 5 and 7. That is about 7,150 flops
and 3,500 gates, some 2,900 um2 of its 14,300 um2.

.. list-table:: Present stages that no budget needs
   :header-rows: 1

   * - stage (present RTL)
     - bits
     - why
   * - fill register at each slice (``u_ingest.g_slice[s].f2_*``)
     - 4,424
     - the spine copies reach every slice pin within 265 um, and the slice
       has its own input register
   * - receive register at each slice (``u_receive.g_slice[s].r3_*``, with
       ``slice_enable``)
     - 4,776
     - as above. The unit-enable drop moves to the slice, which already
       counts it. The two spine copies become ``r2`` and ``r3N``.
   * - head registers of both output queues
     - 1,148
     - they were added when the ring spread over 200 um
       (chambeshi_are-place-11). In a box beside the port register the ring
       reads into the port register or its skid register in one cycle. The
       skid register stays, so that ``tready`` still reaches only the port
       register.

The three kinds of stage in the last table account for 10,348 register bits.

The top's flops have only a QN output, so each pipeline stage stores the
polarity that its reader wants and its QN drives the reader with no output
inverter. Every slice is the same, so a slice pin always gets the true value,
and a stage that drives slice pins (``FN``, ``FS``, ``r2``, ``r3N``) holds the
complement. Where logic stands between two stages, the logic takes the
inversion, as an AND of complements in place of an OR in ``A_Q`` and at the
write-back ring's input, or an inverting last level in a ring's read
multiplexer. Where nothing stands between them, as from ``FN`` to ``FS`` and
from ``r2`` to ``r3N``, both hold the complement, so each of those two hops
has an inverter on every bit (1,144 in all). These inverters are the first
repeaters of hops that need repeaters anyway (262 and 255 um). The chain gates
take true values from the slice pins and do not invert (AO21, AO22, AO222).
Synthesis holds every register to its own RTL polarity, so the equivalence
check and the RTL checks see the same registers. The scan chains are not
changed. The scan shift simulation and the equivalence check must pass on the
first netlist that does this.

.. list-table:: Size of the top (cells, buffers and ties aside)
   :header-rows: 1

   * - part
     - present (chambeshi_are-route-9 synthesis)
     - revised estimate
   * - registers
     - 30,088
     - 21,800
   * - inverters
     - 18,608
     - at most 3,150 (1,144 on two hops, at most 2,000 at control registers
       left to synthesis)
   * - other logic
     - 15,393
     - 17,200 (chain gates 6,300 against the merges' 4,600, and the
       arbiter's rules)
   * - total
     - 64,089
     - about 42,000

The registers are the present 30,088 less the 10,348 above, plus about 2,000:
``A_M`` and ``A_Q`` (1,192), the transmit skid (596, for the slot that the
longer path needs), the stream selects, the write-back ages and the pending
offer bits. The chain takes 5 gates a bit for transmit and 6 for write-back.
The estimate is 2.2 times the planned 19,000. Most of it is the 512-bit
registers that the table above derives. It meets sign-off's present limit of
57,000.

Latency and rate
----------------

The specification's three bounds are counted here one way, from the edge at
which a beat is captured behind one port to the edge at which it is captured
behind the next. A beat crosses ``mac_rx`` when ``r0`` captures it, a slice's
receive port when the slice's input register captures it, a slice's output
port when the top's first register captures it, and ``mac_tx`` when the MAC
takes it, one edge after the port register launches it. Counted this way the
present design takes 7 cycles in the slice, one more than its bound.

This table follows one reply for a unit of slice 1 and its next request,
with nothing else competing.

.. list-table:: Reply to next request, slice 1
   :header-rows: 1

   * - edge
     - top
     - slice
   * - 0
     - ``r0`` captures the first beat
     -
   * - 1
     - ``r1``: unit and range
     -
   * - 2
     - ``r2`` (slices 2 to 7 capture at edge 3)
     -
   * - 3
     - ``r3N``
     -
   * - 4
     -
     - input register captures the header: 4 after edge 0 (bound 4)
   * - 5
     -
     - match done, unit updated; the unit is picked in the next cycle
   * - 6
     -
     - offer register, block row 0 read
   * - 7
     - grant register, decided from the offer wire
     - row 1 read
   * - 8
     -
     - grant captured, row 0 staged
   * - 9
     -
     - beat 0 launched and its stream select loaded, row 1 staged
   * - 10
     - ``A_N`` captures beat 0: 6 after edge 4 (bound 6)
     - beat 1
   * - 11
     - ``A_Q``
     -
   * - 12
     - transmit ring entry
     -
   * - 13
     - ``mac_tx`` port register launches
     -
   * - 14
     - the MAC takes beat 0: 4 after edge 10 (bound 4)
     -

At the top's ports a reply's first beat leads to the next request 14 cycles
later for slices 0 and 1 (4 + 6 + 4) and 13 for slices 2 to 7 (3 + 6 + 4).
The present design takes 15. The earliest grant now comes one edge after the
offer, and the staging still keeps up, since row 0 is staged at the grant's
capture edge and row 1 one edge later. No bound has a cycle to spare for
slices 0 and 1, so a stage added later on this path must replace one.

The block rate needs a 512-bit beat every cycle on each stream. Every bus
above carries one beat a cycle, and every slice's transmit beat passes the
same four registers. Grants two cycles apart therefore leave ``mac_tx`` busy
every cycle, whichever slices they go to.

.. list-table:: Back-to-back packets from three slices
   :header-rows: 1

   * - grant edge
     - slice
     - beats launched
     - first register
     - ``A_Q``
     - ring
     - port register
   * - g
     - 0
     - g+2, g+3
     - g+3, g+4 (``A_N``)
     - g+4, g+5
     - g+5, g+6
     - g+6, g+7
   * - g+2
     - 5
     - g+4, g+5
     - g+5, g+6 (``A_S``)
     - g+6, g+7
     - g+7, g+8
     - g+8, g+9
   * - g+4
     - 1
     - g+6, g+7
     - g+7, g+8 (``A_N``)
     - g+8, g+9
     - g+9, g+10
     - g+10, g+11

Fill and receive are broadcasts that never stall. Each slice's output port
carries one beat a cycle, either transmit or write-back. In the workload a
slice's share of both streams is a quarter of that.

Sustained rate
--------------

The present figure comes from the testbench's ``workload`` run: 96 dense
units, 64 blocks each, replies after 96 to 104 cycles. The steady window opens
at the cycle when every enabled unit has had its second batch delivered. It
closes when the first unit receives its final block. The figure is the
window's cycles over the block requests whose first beat leaves ``mac_tx``
inside the window.

The run at commit e642c7c gave these results:

- The window ran from cycle 1,912 to 11,880 (9,968 cycles) and held 4,982
  block requests, which is 2.0008, printed as 2.001.
- The window's quarters gave 2.002, 2.000, 2.002 and 2.000.
- In the window, ``mac_tx`` was without a beat for 4 cycles, write-back for
  11 and ingest for none.

``mac_tx`` carries at most one two-beat block request every two cycles, so
the figure cannot fall below 2.000, and ingest, busy in every cycle of the
window, delivers blocks at that same rate. Each idle ``mac_tx`` cycle adds
about 0.0002, which three decimals hide or show depending on the window's
length.

A monitor on the transmit arbiter (in this run only, not committed) found
four lost grant slots: cycles when nothing was pending and no packet was
held. Each was followed 7 cycles later by one of the 4 idle cycles.

.. list-table:: Lost grant slots in the workload run
   :header-rows: 1

   * - cycle
     - units ready with a block, slices 0 to 7
     - slices with their offer out
   * - 1,928
     - 2 1 0 0 0 0 0 2
     - 0, 7
   * - 6,775
     - 0 0 0 1 0 0 2 0
     - 3, 4
   * - 6,920
     - 1 0 0 0 0 0 2 0
     - 6, 7
   * - 11,589
     - 0 2 0 0 0 2 0 0
     - 1, 6

A slice with one offer goes around pick, offer, pending, grant and grant
capture before it can pick again. That is 4 cycles for one two-beat packet,
half of ``mac_tx``'s rate. When the ready units sit in only two or three
slices, and one of those is shut by an 8-beat fill burst on its block queue,
the arbiter runs dry. In all four slots a slice that had its offer out held
another ready unit.

In the revision the top decides from the offer wire, so the loop is pick
and offer, grant, grant capture, 3 cycles. A slice alone then sends a
two-beat packet every 3 cycles, two thirds of ``mac_tx``'s rate, and
``mac_tx`` stays busy only while at least two slices have ready units whose
block queues are free of fill beats. Two offers would let one slice keep
``mac_tx`` busy, but the slice has no room for their flops (Revised slice
port).

The specification asks for the rate with replies returning within 128 cycles,
which the run above does not show. At 128 cycles a round takes about 142, so
about 71 of the 96 units are in flight and about 25 ready, against about 39
at 100 cycles. The revision's figure therefore comes from these runs.

.. list-table:: Rate runs of the revision
   :header-rows: 1

   * - run
     - replies
     - result
   * - ``workload``
     - every reply after exactly 128 cycles
     - the figure that sign-off reads
   * - ``workload_spread``
     - spread evenly over 1 to 128 cycles
     - the figure with replies out of order
   * - ``workload_stall``
     - as ``workload``, with ``mac_tx_tready`` low for 64 cycles in the middle
       of the window
     - write-back beats in the window and during the stall

In each run the window opens and closes at the first beat of a block
request, so that it holds whole packets, and the figure is printed to four
decimals. It is then 2 plus the idle ``mac_tx`` cycles over the block
requests, and it meets the specification's 2.0 only if ``mac_tx`` is never
idle in the window (the stall of ``workload_stall`` aside). Each run also
prints the lost grant slots of the window by cause. A lost grant slot is a
cycle in which the transmit arbiter has room, is not holding for a packet's
second beat, and grants nothing.

.. list-table:: Causes of lost grant slots
   :header-rows: 1

   * - cause
     - case
     - limit
   * - dry
     - no slice holds a transmit offer, and no slice with a ready unit may
       offer, because the grant of its last offer is not yet captured or
       fill beats hold its block queue
     - counted
   * - yielded to write-back
     - the only slice with a transmit offer is held off by T2, or by T1 after
       a write-back grant made before its first offer arrived
     - counted
   * - any other
     -
     - 0, the run fails otherwise

A dry or yielded slot in the window makes the figure miss 2.0, and such a
miss is recorded with its count and cause.

.. list-table:: Rate runs on the slice of commit 7198b10 and the arbiters of commit 39d35bd (the testbench's own runs, outside sign-off)
   :header-rows: 1

   * - run
     - window (cycles)
     - block requests
     - ``mac_tx`` idle
     - figure
   * - ``workload``
     - 1,913 to 11,903
     - 4,995
     - 0
     - 2.0000
   * - ``workload_spread``
     - 1,913 to 11,536
     - 4,799
     - 25
     - 2.0052
   * - ``workload_stall``
     - 1,913 to 11,807
     - 4,915
     - 64, the stall alone
     - 2.0130

``workload`` meets 2.0, and ``workload_stall`` loses only its stall, during
which write-back carried 64 beats in 64 cycles. ``workload_spread`` misses
by 25 idle cycles. The slice with two offers gave 2.0023 there (11 idle
cycles, RTL of commit 594d3ca). Replies spread over 1 to 128 cycles leave
the ready units in fewer slices at a time than replies at a fixed 128, and
a slice alone fills only two of every three ``mac_tx`` slots, which is the
expected cause. The lost slots by cause come from the port monitor, which
is still to be judged on this RTL, so the miss stays open with its figure.

Faults of the present plan found here
-------------------------------------

.. list-table::
   :header-rows: 1

   * - failing case
     - consequence
   * - The plan's slice took a second staging pair and an output register
       (1,610 flops) and grew 11 um in length. Synthesized at commit 2d9bbba
       it has 30,695 cells and 10,347 registers (the present slice 29,457
       and 8,767) and 14,683 um2 of cells and SRAMs, so at 52% its die is
       285.228 by 102.600 um, 29,264 um2. The slice's locked limits hold the
       die to 27,930 um2, the outline frozen at the RTL freeze (272.214 by
       102.600 um).
     - The slice keeps one transmit offer and has no output register, and
       ``out_*`` is an AND-OR of its launch registers. The slice of commit
       7198b10 fills the frozen core to 52.27%. The floorplan's outline
       check (flow/are_slice/outline.tcl) stops any netlist that does not
       fill the frozen core to 52% within half a point.
   * - The 2,587 M6.W.2 markers of chambeshi_are-signoff-9 lie at
       (332.40, 83.27), (329.70, 88.67) and (335.10, 88.67). That is in the
       spine, which has no M7 straps, at the crossings of M5 straps
       (x = 273.0 + 2.7k) with M8 straps (y = 2.27 + 5.4k). The M5-to-M8
       stack there draws a 1.93 um tall M6 pad (``VIA56_25_1``).
     - Design review T15 and the route-9 record place the markers at the M7
       straps over the slices. The cause is the M5-to-M8 connection over the
       spine, band and strip. The same pads close 37% of M6 to long
       horizontal wires there.
   * - The specification, design review T4 and the README give 2,379 slice
       ports. The RTL at N = 12 has 2,367 (the slice's final DEF has 2,369
       pins with VDD and VSS). 2,379 is the count at N = 16.
     - The port-edge shares above use 2,367.
   * - The rate figure is printed to three decimals over a window of any
       length, so 2.000 allows two idle ``mac_tx`` cycles in 9,968 cycles,
       one in half that, and about ten in 20,000.
     - The revision prints four decimals over whole packets, as above.
   * - The specification counts the latency in the slice from capture to
       launch and out of it from launch to launch, and adds the input
       register to reach 15.
     - Counted from capture to capture the present slice takes 7 cycles
       against its bound of 6.

Order of work
-------------

1. The review table below joins doc/design_review.rst.
2. Specification and interface:

   - the revised slice port
   - one transmit offer a slice, the rules T1, T2, W1 and W2, and a stop
     that withdraws no offer
   - ``fill_early`` for every ingest beat
   - disabled-unit replies dropped in the slice
   - the latencies counted from capture to capture (4, 6 and 4, 14 at the
     ports for slices 0 and 1 and 13 for slices 2 to 7)
   - the floorplan derivation, the stage table, the size estimate and the
     rate runs of this document

3. The slice pipeline model (formal/slice_pipeline.m), with one staged
   offer, the port selected from the launch registers, the top's two
   arbiters with one pending offer a slice and their rules, and a stop.
4. Testbench:

   - a monitor on every output port, which checks one beat a cycle and that
     the top's stream selects agree with ``out_valid`` and ``out_writeback``
   - a latency monitor at every slice port in every run (4, 6 and 4)
   - ``latency`` expecting 14 cycles at the ports (13 for slices 2 to 7)
   - ``shared_port`` with the arbitration cases of the review table
   - ``stop_with_offers``, a stop while slices hold offers and granted
     packets and room are out
   - ``fill_burst`` with early marks of dropped blocks
   - a disabled-unit reply counted once
   - ``workload``, ``workload_spread`` and ``workload_stall``, with the lost
     slots by cause and the figure to four decimals

5. Slice: RTL, constraints for the new ports, synthesis, a floorplan with the
   new pin order in the frozen outline, which the netlist must fill to 52%
   within half a point, layout and a full sign-off again. Its views are written for the top from the final layout.
6. Top RTL:

   - are_top_ingest: no per-slice copy, ``FN`` feeding ``FS`` through an
     inverter, the early bits
   - are_top_receive: ``r2`` feeding slices 2 to 7 and ``r3N``, no enable
     copies
   - are_top_merge: replaced by the chain stages, ``A_Q`` and the select
     registers
   - are_top_output_queue: no head register, the skid kept
   - are_top_arbiter: decisions from the offer wires, one pending offer a
     slice, the rules and ages, no clearing at a stop
   - chambeshi_are.sv

   The stages are written with the polarity each reader wants. Synthesis
   follows, with the equivalence check, the scan shift simulation and the
   cell count read against the estimate.
7. Floorplan scripts:

   - pins.tcl: write-back pins from the notch's inner corner (x 413 to 520)
   - spine_regions.tcl: the stage and gate boxes of the tables above
   - port_regions.tcl: the transmit ring at its pins, the write-back ring in
     the band
   - a check after global routing that counts the routed wires per layer and
     fails when a region of the demand table needs more than the supply
     derived here, seen to fail once on a bad input
8. Top layout: placement with a report of the stage table's hops
   (the revision's first placement run), global routing with the region check
   (the revision's first routing run), then detailed routing and sign-off.

Review
------

The first version of this plan (commit b863444) went through two independent
design reviews, A and B, which worked cases through it against the
specification's targets. This version answers every finding.

.. list-table::
   :header-rows: 1

   * - finding
     - severity
     - fix in this plan, or reason for none
     - test or run
   * - A1. Reply to next request takes 7 cycles in the slice (bound 6), and
       the counts mixed capture and launch edges.
     - high
     - Grants are decided from the offer wires, one edge after the offer.
       All counts run from capture to capture at the ports: 4, 6 and 4, 14
       at the ports (13 for slices 2 to 7).
     - ``latency``, the slice port latency monitor in every run, and the
       offer-to-grant path in the top's synthesis timing
   * - A2. The spine's supply counted the strips kept free of buses, the
       south rows reach 106% of the rest, and a row left out ``r1`` to
       ``r2``.
     - high
     - Buses may use the strips' vertical layers, each strip held to 70% of
       875 tracks. Rows recounted with every bus, at most 3,360 of 4,900
       (69%).
     - region check of the revision's first routing
   * - A3. Slice 0 to ``A_N`` and ``W_N`` is 270 um through 3 gates
       against 251, and M6 and M7 do not help.
     - medium
     - A second transmit register (``A_Q``) on every path, ``A_N`` and
       ``W_N`` at y 362 to 410 through 2 gates: 264 and 240 of 278 um. No
       layer is assumed.
     - hop report of the revision's first placement, flat timing
   * - A4. Write-back, granting from pending, misses a transmit offer loaded
       one edge earlier, and a ``mac_tx`` slot is lost.
     - medium
     - Both arbiters decide from the offer wires, and W2 counts an offer
       arriving on ``tx_offer``.
     - ``shared_port`` case A4, lost slots in the workload runs
   * - A5. "Three of every 5.6 M4 tracks" gives 11.1 per um, not 13.3.
     - low
     - 29 or 30 of every 45 tracks, 13.4 per um.
     - none, a derivation
   * - A6. The router's 26 to 27 tracks a gcell edge are the raw tracks less
       the reserve, so they do not confirm the power losses.
     - low
     - The region check counts routed wires against the supply derived
       here. The first layout reports the router's capacity per layer.
     - the revision's first routing run
   * - A7. Control wires come to 452 before the reset and run copies.
     - low
     - About 470 at every cut.
     - region check of the revision's first routing
   * - A8. Other logic is 16,533, not 16,300, and the total about 38,300.
     - low
     - Recounted for the revised chain, 17,200 and about 42,000 in all.
     - cell count of the revision's first top synthesis
   * - A9. The slice grows 10.4 to 10.9 um, so the die 21 to 22 um.
     - low
     - Superseded, because the slice's locked die area allows no growth.
       One transmit offer and no output register keep the frozen outline,
       filled to 52.27%.
     - the floorplan's outline check (flow/are_slice/outline.tcl), sign-off's
       ``die_area_um2`` goal
   * - A10. Alternating polarity fails at ``FN`` to ``FS`` and ``r2`` to
       ``r3N``, and an AOI and OAI chain needs complements.
     - low
     - An inverter on each bit of those two hops (1,144, their first
       repeaters). Non-inverting chain gates, and logic between stages takes
       the inversion.
     - equivalence check and scan shift simulation of the first netlist
   * - A11. The slice hop allowance took off only 50 ps.
     - low
     - The slice's side carries the uncertainty, the top's side the derate
       and its register's setup or clock to output: 505 ps (265 um) into a
       slice, 530 ps (278 um) out of it.
     - flat timing across the hierarchy
   * - B1. Write-back of a lone transmitting slice waits without limit, and
       the 16-cycle escape never takes effect.
     - medium
     - T2 makes transmit skip a slice whose write-back offer has waited 32
       cycles, for two ``mac_tx`` cycles. The write-back offer's age counts.
     - ``shared_port`` case B1, yielded slots in the workload runs
   * - B2. With a transmit backlog, write-back runs at 0.84 beats a cycle.
     - medium
     - W2 lets write-back grant a slice with transmit offers when transmit
       grants a two-beat packet or another slice keeps an offer that transmit
       may grant next.
     - ``shared_port`` case B2, ``workload_stall``
   * - B3. Slice 0 to ``A_N`` fails its budget, and moving ``A_N`` breaks the
       hop to the ring.
     - medium
     - As A3. Write-back keeps one register, ``W_N`` is 353 um from the ring.
     - hop report of the revision's first placement, flat timing
   * - B4. The chain selects have no stated source, and from the slice pins
       the hop grows to 364 um.
     - medium
     - Registered selects from the grant pipeline, one per slice and stream,
       8 copies in each gate box.
     - output port monitor (selects against ``out_valid`` and
       ``out_writeback``), flat timing
   * - B5. The spine's bus corridor is at 92 to 100%.
     - medium
     - As A2. The north transmit bus ends in ``A_Q``, so no separate south
       transmit chain runs beside it.
     - region check of the revision's first routing
   * - B6. A stop with two offers can leak room or put the offer queues out
       of step.
     - medium
     - No offer is withdrawn. A stop blocks new offers, every held offer is
       granted and sent, and the engine is idle when no offer is held, all
       room is back and every slice is idle.
     - ``stop_with_offers``, the slice pipeline model with the arbiters
   * - B7. "No lost slot while a slice holds a ready unit" fails in a case
       that the design cannot avoid.
     - medium
     - Lost slots are counted by cause, and only those of no listed cause
       must be 0.
     - ``workload``, ``workload_spread``
   * - B8. The workload's replies (96 to 104 cycles) do not test the
       required 128.
     - medium
     - ``workload`` takes every reply at exactly 128 cycles and
       ``workload_spread`` spreads them over 1 to 128, and the figure comes
       from those.
     - ``workload``, ``workload_spread``
   * - B9. The pass figure depends on rounding and the window's length, and
       its floor comes from ``mac_tx``.
     - low
     - A window of whole packets, four decimals, idle cycles counted by
       cause. The floor is stated as that of ``mac_tx``.
     - ``workload``
   * - B10. Alternating polarity fails at ``FN`` to ``FS`` and ``r2`` to
       ``r3N``.
     - low
     - As A10.
     - as A10
