chambeshi_are-route-4: the clock trunk, stopped in detailed routing
===================================================================

The same top netlist and floorplan as chambeshi_are-route-3, with the scripts
of commit 3ffc018 and the layout tool's settings of commit 6069e6b: the chains
run through the slices first, the clock runs through a trunk with a tap at
each slice (flow/chambeshi_are/clock_trunk.tcl), every register root gets a
delay line to the slices' insertion delay (clock_balance.tcl), and timing
aims at sign-off's table-based reading. Built in build/flow/top4.

The clock took eight runs of the tree stage, about two minutes each. What
each showed and what the next one changed:

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - worst root against its slice, SS / FF
     - cause, and the next change
   * - 1 to 4
     - roots on the nearest slice tap
     - script faults
     - escaped instance names, a proc without the hook's globals
   * - 5
     - clock gates left where placement put them, one root of ungated
       registers a tap
     - +239 ps / +217 ps
     - gates far from their registers, and 809 ungated registers on one
       root across the spine; gates move to the centre of their registers,
       and ungated registers go into 80 um squares
   * - 6
     - gates at their registers' centre, ungated registers in 80 um
       squares, every root on a slice tap
     - +570 ps / +538 ps
     - a tap drove an unbuffered wire 300 um to the east strip; roots over
       100 um from a slice tap get a tap of their own on the trunk
   * - 7
     - own taps beyond 100 um
     - +112 ps / +83 ps, and roots on slice taps 30 ps early at SS and
       20 ps late at FF
     - the tap's long wires scale little from SS to FF against the slice's
       tree of cells; own taps beyond 40 um
   * - 8
     - own taps beyond 40 um (61 of them)
     - +57 ps / +39 ps on one gate (``u_receive.u_r1_gate``, 588
       registers over the east strip), every other root within 20 ps
     - kept

The trunk then reaches its 69 taps at 494 to 499 ps at SS, and the top's
clk registers sit at 846 ps at SS and 468 ps at FF, the slices' own
insertion delay (357 ps and 193 ps) after their taps. The hclk tree's line
of 19 buffers puts its registers within 15 ps of them at SS and FF.

Global routing ended with 105,912 tracks over capacity (3.9% of the die,
up to 141% at (272.5, 469.7) um, slice 1's port edge), and repair on the
global routes found 10,831 hold misses, worst -309.4 ps, and added 34,457
hold buffers, as many as before the trunk. Timing of the tree stage's
database at FF (placement parasitics) showed why: 7,619 of the 10,260 hold
misses were scan inputs. Consecutive flops of a chain (every eighth of the
snake) mostly sit on different clock branches, and with an 850 ps tree the
clock path that they do not share costs 25 to 45 ps of hold margin at 5%
derate. Detailed routing was stopped after a few minutes.

The next run stitches the chains one clock branch after another
(chambeshi_are-route-5, design review T10).
