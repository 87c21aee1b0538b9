Integration notes
=================

Chambeshi-ARE is delivered as one hard block, ``chambeshi_are``, placed once
per 400GbE port, and a 2x400GbE NIC holds two. It holds eight hardened slices
(``are_slice``) and the top's own logic, and ships in two revisions. The
base has ``mac_rx`` on the east edge. The ECO revision, made for the NIC
floorplan revision, moves ``mac_rx`` to the east half of the south edge and
tightens both MAC budgets. The slices, the clock tree and every other pin
are the same in both, and the ECO changes only cells of the top's own logic
(eco/). Ports and registers are in doc/interface.rst,
and the floorplan is derived in doc/specification.rst (Floorplan).

Outline and keep-outs
---------------------

The block is an L of 754.488 by 626.670 um. The north-east quarter, east of
x = 412.236 um and north of y = 313.470 um, is notched out for the NIC's
PCIe controller and DMA engine, and the block has no cell, wire or grid
shape there on any layer. The NIC may place and route its own blocks in the
notch up to its two edges.

Over the L the block uses every routing layer. Signals route on M2 to M7,
the slices up to M6 and the top up to M7, and the supply grid takes M8 and
M9 over the whole L. No chip-level wire can cross the block, and every pin
stands on its edge, where the chip's wires reach it from outside. The
abstract (``chambeshi_are.lef``) gives the bounding box as the macro's size
and blocks every layer that the block uses over the two rectangles of the L
(x 0 to 754.488 um below y = 313.470 um, and x 0 to 412.236 um above it).
A placer or router that reads it leaves the notch free.

Supply and bumps
----------------

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V nominal, and is timed
at 0.63 V (SS), 0.7 V (TT) and 0.77 V (FF). It takes its supply from C4 bumps
that land on its own M9 straps, which run north to south over a mesh of M8
straps running east to west (flow/chambeshi_are/grid.tcl). A rail's
bumps stand 50 um apart in both directions, the ``VDD`` bumps at x = 11.7 +
50i and y = 25 + 50j um and the ``VSS`` bumps half a pitch away, at x = 36.7
+ 50i and y = 50 + 50j um. That gives 138 bumps on each rail, wherever a
16 um pad fits on a strap inside the L. The chip's bump map must put a bump
of the right rail on each of these positions, which
signoff/chambeshi_are.bumps.toml lists (written from the final DEF by
scripts/bump_sources.py, five feed points a bump).

The block's static drop of at most 3% a rail, 1% in a slice and 2% in the
top's grid, counts from its bumps, so the drop in the package and the bumps
comes on top of it. The top's grid does not
meet its 2% yet: 3.47% on ``VDD`` and 3.29% on ``VSS`` on
chambeshi_are-route-9 (chambeshi_are-signoff-10). The block draws 540.7 mW
at TT (chambeshi_are-signoff-8, on chambeshi_are-route-7), with each of the
56 SRAMs taken at 3 mW, which makes that figure an estimate.

Pins
----

In the base every bus keeps its bits in ascending order along its edge,
west to east or south to north. Each bus alternates between two layers, so
that each layer sees a pin at every second step. The spans below run from
the first pin's centre to the last along the edge, read from the base's
final DEF of route-11. The spine revision moves only the write-back pins,
which flow/chambeshi_are/pins.tcl now packs from the notch's inner corner;
their span is the script's, since the revised top has no routed layout yet.

.. list-table:: Pins of both revisions
   :header-rows: 1

   * - edge
     - span (um)
     - layers, step
     - ports in order
   * - north, over the spine
     - x 324.204 to 360.208
     - M5 and M7, 0.288 um
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``hresetn``,
       ``hclk``, ``ahb_hsel``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,
       ``ahb_hburst``, ``ahb_hprot``, ``ahb_hready``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
   * - south, under the spine
     - x 312.444 to 371.964
     - M5 and M7, 0.096 um
     - ``mac_tx_tvalid``, ``mac_tx_tready``, ``mac_tx_tlast``,
       ``mac_tx_tuser``, ``mac_tx_tdata``, ``scan_out``
   * - east (base only)
     - y 46.620 to 161.004
     - M4 and M6, 0.192 um
     - ``mac_rx_tvalid``, ``mac_rx_tready``, ``mac_rx_tlast``,
       ``mac_rx_tuser``, ``mac_rx_tdata``
   * - south, east half (ECO only)
     - x about 690.9 to 748.1
     - M5 and M7, 0.096 um
     - ``mac_rx_tdata[511]`` down to ``[0]``, ``mac_rx_tuser[81]`` down to
       ``[0]``, ``mac_rx_tlast``, ``mac_rx_tready``, ``mac_rx_tvalid``
   * - notch, west face
     - y 314.448
     - M6
     - ``clk``
   * - notch, west face
     - y 416.844 to 526.284
     - M4 and M6, 0.192 um
     - ``ingest_tvalid``, ``ingest_tready``, ``ingest_tlast``,
       ``ingest_tuser``, ``ingest_tdata``, ``ingest_req_valid``,
       ``ingest_req_ready``, ``ingest_req_unit``, ``ingest_req_blocks``
   * - notch, south face
     - x 413.232 to 519.624, from the notch's inner corner
     - M5 and M7, 0.192 um
     - ``writeback_tvalid``, ``writeback_tready``, ``writeback_tlast``,
       ``writeback_tuser``, ``writeback_tdata``

In the ECO revision ``mac_rx`` is folded round the south-east corner
(eco/mac_rx_pins.tcl): the bit that stood lowest on the east edge
(``mac_rx_tvalid``) is now nearest the corner, and the highest
(``mac_rx_tdata[511]``) is furthest west. The bus's input registers stay in
their column along the east edge, and no two of its wires cross. The ECO's
span is worked out from the script, and is to be read from the ECO's DEF
once it is built.

Clock
-----

``clk`` (1.125 GHz) enters on M6 at the notch's inner corner, (412.172,
314.448) um, which is the middle of the spine, so that the top and bottom
slices are equally far from it. A trunk takes it to a tap beside each
slice's clock pin, and the top's registers are balanced to the slices'
registers (doc/specification.rst, Clocking). ``hclk`` (400 MHz, asynchronous
to ``clk``) enters on the north edge and has its own tree, balanced to the
``clk`` tree for scan shift.

The insertion delay from the ``clk`` pin to the registers is about 900 ps at
SS: the top's registers see the clock 880 to 953 ps after the pin and the
slices' registers 897 to 948 ps after it, with the 5% late derate
(chambeshi_are-flat-3, on chambeshi_are-route-7 after its threshold ECO).
Each revision's timing views carry the insertion delay of their own layout
at each corner, as the ``clk`` pin's clock tree paths. The port budgets below
count from the block's registers, not from its pin, so the NIC's registers
that face the block must be clocked in step with them, about the insertion
delay after the clock reaches the block's pin. Any difference comes out of
the budget.

Resets
------

``rst_n`` (core) and ``hresetn`` (AHB-Lite) are active low. Each is
asserted asynchronously and released through two-flop synchronizers into
both clock domains, and both clocks must run while a reset is released.
Every other register is reset synchronously, because the kit's scan flop has
no asynchronous reset, and the clocks must also run while the resets are
low. Each reset must stay low for at least three rising edges of its own
clock.
The two resets may be asserted together and released in either order. A
core reset alone stops the engine and drops its rounds in flight, and an AHB
reset alone returns the registers to their reset values and stops the engine
(doc/interface.rst). The reset simulation from an unknown state (``make
xprop``) holds ``rst_n`` low for 32 ``clk`` cycles and ``hresetn`` for 16
``hclk`` cycles with both clocks running, and shorter resets are untested.
The paths from the reset pins to the synchronizers are bounded to 888 ps and
have no hold check. With ``test_mode`` high the synchronizers are bypassed,
and the resets are timed as data on the tester clock.

A core reset cuts any packet on ``mac_tx`` or ``writeback`` short, and the
aggregators on the switch still hold the rounds in flight. After an ``rst_n``
pulse of one or two cycles, a packet can start on ``mac_tx`` or ``writeback``
after ``rst_n`` has risen and then be cut, so a MAC reset by the same pulse
would see half a packet after its own reset. The DMA channels
and the NIC's packet builder must be drained or reset with ``rst_n``, and the
host must abort the job on the switch before it starts a new one.

Scan and test
-------------

The block has eight scan chains. Chain k enters at ``scan_in[k]`` on the
north edge, runs through chain k of slices 0 to 5 and then 6 and 7, and then
through the top's ``clk`` flops, a lockup latch and the top's ``hclk``
flops to ``scan_out[k]`` on the south edge. Each chain has about 12,600
stages (12,598 shift cycles flush all eight, chambeshi_are-route-7 after its
ECO). The kit's scan flop has only an inverted output, so the polarity of
a bit along a chain follows from the stitched netlist (DESIGN.v of the
views), from which the test patterns must be written.

.. list-table:: Test pins
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional (``func``)
     - 0
     - 0
     - ``clk`` 1.125 GHz, ``hclk`` 400 MHz
   * - scan shift (``shift``)
     - 1
     - 1
     - both from one 100 MHz tester clock

In shift mode the clock gates are forced open and the reset synchronizers
bypassed.

Port budgets
------------

A budget is the outside delay that the NIC may take of the 888.8 ps cycle:
an input arrives at most that long after the clock edge at the block's
registers, and an output is wanted at most that long before the next one.
The minimum outside delay is 0 on every port. Budgets count from the mean
clock arrival at the block's registers, and every data port has a register
next to its pin. Each input is timed driven by a ``BUFx2_ASAP7_75t_R`` and
each output with 5 fF of load.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - interface
     - base
     - ECO
   * - MAC TX (``mac_tx_*``)
     - 355 ps
     - 460 ps
   * - MAC RX (``mac_rx_*``)
     - 355 ps
     - 445 ps
   * - DMA ingest (``ingest_*``)
     - 400 ps
     - 400 ps
   * - DMA write-back (``writeback_*``)
     - 400 ps
     - 400 ps
   * - AHB-Lite (``ahb_*``, on ``hclk``)
     - 1.1 ns
     - 1.1 ns
   * - scan and test inputs
     - 400 ps
     - 400 ps

``scan_out`` is timed on ``hclk`` with 1,125 ps outside, since each chain
ends on the top's ``hclk`` flops. In shift mode every port has 3 ns of the
10 ns tester cycle. The ECO's budgets stand in eco/chambeshi_are_eco.func.sdc
and signoff/chambeshi_are_eco.limits.toml.

Hand-off views
--------------

``make views`` builds the hand-off views of both revisions from their final
routed databases into build/views/DESIGN/REVISION/, none of which is
committed. ``make views-slice`` writes the slice's (are_slice/base/),
``make views-top`` the base top's (chambeshi_are/base/) and ``make
views-eco`` the ECO's (chambeshi_are/eco/). The slices are the same in both
revisions, and are_slice/base/ serves both. The databases come from ``make
layouts`` (base) and ``make eco-revision`` (ECO), and the top's views need
the slice's first. The targets are defined in flow/views.mk.

.. list-table:: Views of each design and revision
   :header-rows: 1

   * - file
     - view
     - rests on
   * - DESIGN.gds
     - layout, slices merged in the top's
     - a copy of the final GDS; the SRAMs are empty cells of the platform's
       placeholder memories, to be replaced by real ones
   * - DESIGN.lef
     - abstract
     - the final database, with every layer in use blocked over the die's
       outline (the top's L without its notch)
   * - DESIGN_SS.lib, _TT.lib, _FF.lib
     - timing model
     - one session a corner, the functional SDC without its input drivers,
       ``scan_en`` left free, the SPEF of the same corner; the top's reads the
       slice's views of the same corner
   * - DESIGN.v
     - netlist, without fill, taps and decaps
     - the final database
   * - DESIGN_SS.spef, _TT.spef, _FF.spef
     - parasitics
     - sign-off's extraction (build/signoff/RUN/parasitics/) where a
       sign-off run is newer than the database, else the layout tool's
       extraction with the platform's rules; ASAP7's rules hold one RC model,
       so the three files are the same
   * - DESIGN.func.sdc, DESIGN.shift.sdc
     - constraints of each mode
     - the committed SDC as the timer reads it at SS on the routed database,
       with the budgets' reference registers resolved; the ECO's functional
       SDC is eco/chambeshi_are_eco.func.sdc
   * - manifest.txt
     - list of the views
     - says which database and which parasitics each set was written from

The recipe checks that every view is there and not empty, and that each
Liberty file carries its own corner's supply and temperature with a clock
tree path that shrinks from SS to TT to FF. Sign-off's extraction is the one
to hand over. On the rebuilt slice the layout tool's extraction gave views
whose slowest clock tree path at SS was 7 ps shorter (348.4 against 355.4 ps
from the extraction of sign-off's slack run ahead of the slice's threshold
ECO, on the same wires).

A timing model leaves out the exceptions that name an end point or a
capturing clock, which in the top are the bounds on the crossings between
``clk`` and ``hclk``. The top's model is therefore stricter than its
sign-off on any port arc that they relax. The SRAMs have typical views only,
used at every corner with a 10% derate, so every figure of a path that
touches an SRAM is an estimate, as are the slices' arcs in the top's views
that rest on them and the block's power.
