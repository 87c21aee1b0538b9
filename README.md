# Chambeshi-ARE

Chambeshi-ARE is the sparse all-reduce engine of a 2x400GbE training SmartNIC.
It takes gradient blocks from the DMA engine, drops the all-zero ones, and runs
96 coordination units, each against one aggregator of the switch, so that one
128-byte block leaves every two cycles. It is built in ASAP7 for 1.125 GHz as
eight identical hardened slices (`are_slice`, 12 units and 7 SRAMs each) under
an L-shaped top (`chambeshi_are`).

![routed top level with the eight slices, run chambeshi_are-route-7](runs/chambeshi_are_routed.png)

The slice is **signed off**: its fourth whole sign-off run
(are_slice-signoff-4) gives SIGNOFF PASS on the layout that `make layouts`
rebuilt from the committed files on a new machine (are_slice-route-7), as
the third (are_slice-signoff-3) did on are_slice-route-6. The top is **not signed off**. Its
latest layout (chambeshi_are-route-7 and its threshold ECO) has the planned
clock trunk with a tap at each slice, scan chains through the slices and the
top's flops, and a mesh of M8 and M9 under the bumps. Sign-off finds hold
met in both modes at every corner, setup missed by 114.3 ps on 59 endpoints,
the static drop at 3.46% against 2%, and 792 shorts and 6 opens in LVS,
which are the detailed router's 25,740 violations where the merges gather
three and five slices' buses beside the slices' port pins. The fourth whole
sign-off run of the top (chambeshi_are-signoff-8) reached its end, but the
machine was replaced before its DRC verdict was read. `make layouts` then
rebuilt both levels from the committed files on the new machine
(are_slice-route-7, chambeshi_are-route-9): the slice passes its whole
sign-off again (are_slice-signoff-4), and the rebuilt top gives the first
DRC verdict of the top, FAIL with 7,661 markers in 12 rules that stock
blocks do not break (chambeshi_are-signoff-9), and setup -67.4 ps with hold
missed by up to 9.3 ps on a few input ports (chambeshi_are-signoff-10). The figures below say which layout and run each comes
from, and the open items stand in signoff/pending.

## RTL freeze

The RTL is frozen at commit e358a69. From here on an RTL change needs a
reason from a report, a review or a failing test. The review of this pass
(doc/design_review.rst, T1 to T10) gives the candidates: fewer port pins a
slice (T4), and a merge structure that does not gather several slices' buses
at one place (T3), which the top's detailed routing now points at.

The slice's measured area at the freeze, from its routed layout
(are_slice-route-6 with its ECO), for the outline to join the limits:

| part | count | area (um2) |
|---|---|---|
| standard cells (fill and decaps aside) | 43,026 | 6,125.2 |
| tap cells | 2,382 | 69.5 |
| SRAMs (4 fakeram_256x128, 1 fakeram7_256x32, 2 fakeram7_64x256) | 7 | 9,081.2 |
| total | | 15,275.9 |

The outline is 272.214 by 102.600 um (core 270.054 by 100.440 um). It is
set at 52% utilization of the synthesized netlist, taps and SRAMs (14,076.3
um2, 51.90% at the floorplan), and the routed slice fills 56.32% of its core.

## Targets and results

Figures name the run that made them. The slice's layout is what commit
b9f5b41's scripts build (are_slice-route-7 and its ECO, rebuilt on a new
machine); the freeze's area figures above come from are_slice-route-6, which
commit 5062d94's scripts built.
The top's routed layouts: chambeshi_are-route-3, built stage by stage
in the first pass with the tree builder's clock, whose whole sign-off run
(chambeshi_are-signoff-2) stopped out of memory before its DRC, routing, LVS
and levels checks reported; chambeshi_are-route-5, built by commit 408015f's scripts
with six passes of detailed routing, judged by sign-off's structure,
crossings, rtl and equiv checks; chambeshi_are-route-6, which commit
eadc5d5's scripts build from synthesis, judged by sign-off's timing checks
(chambeshi_are-signoff-3), by flat timing (chambeshi_are-flat-2) and by a
third whole run that stopped out of memory after 26 of its checks had reported
(chambeshi_are-signoff-4); and chambeshi_are-route-7, which commit a53aad6's
scripts build from synthesis (layout margins for hold, the M8/M9 mesh),
judged before (chambeshi_are-signoff-5) and after its threshold ECO
(`make eco-top`, commit c2c9853; chambeshi_are-signoff-6 and -7); and
chambeshi_are-route-9, which `make layouts` at commit b9f5b41 (the scripts
of route-7) built on a new machine with layout tool 0.25.0, judged by DRC
(chambeshi_are-signoff-9) and by the timing, electrical, parasitics and IR
checks (chambeshi_are-signoff-10). `make final-top` and `make eco-top` from
this commit build route-9 and its ECO on that machine. Sign-off figures are at SS,
0.63 V, 100 C (setup) and at SS and FF (hold), with 5% derates, 27 ps of
setup and 8 ps of hold uncertainty. Paths that touch the SRAMs rest on their
typical-only views and are estimates. Figures of the layout tool are its own
estimates on placement or global routes, not sign-off's.

| target | specification | slice | top |
|---|---|---|---|
| core clock 1.125 GHz, setup | slack 0 or more | +15.1 ps (are_slice-signoff-4); +8.5 ps on route-6 (are_slice-signoff-3) | -67.4 ps at SS, 52 endpoints (route-9 after its ECO, chambeshi_are-signoff-10); -114.3 ps at SS, 59 endpoints (route-7 after its ECO, chambeshi_are-signoff-6); -193.1 ps before the ECO (chambeshi_are-signoff-5); -168.3 ps on route-6 |
| hold at SS and FF | slack 0 or more | +3.3 ps at FF, +22.4 ps at SS (are_slice-signoff-4); +2.2 ps and +5.7 ps on route-6 | missed on route-9 after its ECO: -9.3 ps at SS on 3 endpoints, -6.5 ps at FF on 8, input ports into their first registers (chambeshi_are-signoff-10); met in both modes at SS, TT and FF: worst +3.7 ps in shift mode at FF, +6.1 ps functional at FF (route-7 after its ECO, chambeshi_are-signoff-6); -19.8 ps on route-6 |
| core skew across the hierarchy | 100 ps | | 73.0 ps at SS, 61.1 ps at FF (route-7 after its ECO, chambeshi_are-flat-3), met; 64.1 ps and 63.4 ps on route-6 (chambeshi_are-flat-2); 141.3 ps at SS on route-3 |
| boundary skew, spine to slice port registers | 25 ps | | 47.8 ps at SS, 39.8 ps at FF (route-7 after its ECO, chambeshi_are-flat-3), missed; 49.2 ps and 55.3 ps on route-6 (chambeshi_are-flat-2); 106.8 ps at SS on route-3 |
| SLVT share | at most 25% of cells | 16.5% (are_slice-route-7); 13.0% on route-6 | 8.6% of 127,662 cells (route-7 before and after its ECO), 8.5% on route-6, 28.3% on route-3 |
| slice utilization | 52% | 51.90% at the floorplan, 56.32% routed | |
| top channels | at most 10 um | | 2.04 um at most (route-5 to -7) |
| routing layers | slice M6, top M7, power M8 and M9 | M2 to M6 | M2 to M7; 25,740 detailed-routing violations and 6 open nets left (route-7), 32,526 on route-6 |
| static IR drop | 3% per rail (1% slice, 2% top) | 0.71% on each rail (are_slice-signoff-4) | 3.46% on VDD, 3.28% on VSS, worst at slices 0 and 7 (route-7, chambeshi_are-signoff-5), missed; 3.88% and 3.89% on route-3; M7 every 5.4 um over the slices read 1.92% and 1.77% on route-7's placement, not yet laid out (chambeshi_are-ir-1) |
| DRC, LVS | no class of error beyond a stock block's | pass (are_slice-signoff-4) | LVS: 792 shorts and 6 opens; routing: 27,826 markers of the router's own check (route-7 after its ECO, chambeshi_are-signoff-7); DRC: FAIL on route-9 after its ECO, 7,661 markers in 12 rules that stock blocks do not break (M6.W.2 2,587 at the M7 strap pitch, M5.S.2 1,508, M4.S.2 1,270, V7.M7.EN.1 804, V4 to V6 spacing) and 773,285 in 18 stock rules (chambeshi_are-signoff-9); before it, the whole runs on route-3 and route-6 stopped out of memory at 248 and 557 of 958 windows, and the verdict of the one on route-7 after its ECO (chambeshi_are-signoff-8) was lost with the machine; 183 of its windows read held about 486,000 markers, most in the slice's stock classes, with the router's spacing classes and M6.W.2 beside them |
| sustained rate | 2.0 cycles a block at most | 2.001 over 4,976 block requests (testbench `+test=workload`) | |
| latency, reply on `mac_rx` to next request on `mac_tx` | 15 cycles (4 + 6 + 4 + 1) | 15 cycles (testbench `+test=latency`) | |
| size | slice about 26,000 cells, top about 19,000 | 29,450 synthesized | 64,089 synthesized, buffers and ties aside (at most 57,000), missed; 127,662 after repair (route-7) |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.75% |
| mutants | 85% of 30, 70% of 20 | 26 of 30 and 20 of 20 (are_slice-signoff-4) | 30 of 30, 20 of 20 |

## What is closed and what is open

Closed: the slice, signed off (are_slice-signoff-3, and again on its
rebuilt layout, are_slice-signoff-4); scan chains stitched by
location at both levels, 8 a slice and 8 at the top through chain k of every
slice and then the top's flops, each clock branch in turn, with a lockup
latch between the top's clk and hclk flops (the scan shift simulation passes
on route-7 after its ECO, 8 chains of 12,598 stages); the slice's clock tree
with its SRAMs on the register tree; the top's clock trunk with a tap at
each slice and delay lines that put the top's registers at the slices'
insertion delay (flow/chambeshi_are/clock_trunk.tcl and clock_balance.tcl),
which holds the core skew across the hierarchy to 73.0 ps (flat timing of
route-7 after its ECO, chambeshi_are-flat-3); the hclk tree balanced to the clk tree for shift mode; the top's
hold in both modes at every corner, with the layout's own margins
(``SDC_LAYOUT_MARGINS``, design review T12); routing and GDS of both levels;
the slice's views for the top (LEF, Liberty at SS, FF and TT from one session
each, GDS); threshold ECO stages on the routed slice and the routed top;
sign-off's structure, crossings, rtl, equiv, clocks, power and timing audits
on the trunk layout (chambeshi_are-signoff-4), and its levels check on route-7
after its ECO (chambeshi_are-signoff-7); the project's own checks
(flat timing and skew, SLVT, utilization, channel widths, a four-state reset
simulation and a scan shift simulation, each seen to fail on its bad input);
coverage in CI; and `make signoff`.

Open, each with its figure in signoff/pending:

- The top's detailed routing leaves 25,740 violations and 6 open nets on
  route-7 (32,526 on route-6), which LVS reads as 792 shorts and 6 opens.
  10,062 of them lie in the 25 um square beside slice 1's port edge, where
  the north merge takes the transmit and write-back outputs of slices 0 to
  2, and most of the rest at the foot of the spine, where the south merges
  take slices 3 to 7. The square holds only about 11% of its area in cells;
  what overflows is the vertical wiring of the slices' buses on M3 and M5.
  The slice's 2,379 ports already fill 85% of the M4 and M6 tracks at its
  edge (design review T3, T4). Fewer port pins a slice, and merges that do
  not gather the buses at one place, are the next RTL changes.
- The top misses setup by 67.4 ps at SS on 52 endpoints after its
  threshold ECO on route-9 (chambeshi_are-signoff-10), 114.3 ps on 59 on
  route-7 (chambeshi_are-signoff-6); the worst is the
  mac_tx_tready input, whose port budget is taken from a register clocked
  93 ps after the capturing one once derated. 26 pins exceed the slew limit
  on route-9 (18 on route-7).
- DRC fails on the top: 7,661 markers in 12 rules that stock blocks do not
  break, on route-9 after its ECO (chambeshi_are-signoff-9, 958 of 4,788
  windows). The metal and cut spacing classes lie at the router's
  violations beside the slices' port edges; M6.W.2 (2,587, M6 taller than
  640 nm at the 5.4 um pitch of the M7 straps over the slices), V6 spacing
  and V7.M7.EN.1 lie in the grid's via stacks, whose cut pitch and
  enclosure the next layout sets. The earlier whole runs never gave a DRC
  verdict: chambeshi_are-signoff-2 and -4 stopped out of memory, and
  chambeshi_are-signoff-8 (route-7 after its ECO) reached its end but its
  verdict was lost with the machine.
- The rebuilt top (route-9) misses hold by up to 9.3 ps at SS and 6.5 ps at
  FF on 11 endpoints, input ports straight into their first registers
  (writeback_tready, ingest_tdata), which route-7 met; a hold ECO stage on
  the routed database is the next step (chambeshi_are-signoff-10).
- The top's grid drops 3.46% on VDD and 3.28% on VSS against its 2%
  (route-7, chambeshi_are-signoff-5), down from 3.88% with the M8/M9 mesh
  (design review T11). Every standard cell lies within about 2 mV; the worst
  nodes are the slices', about half of it in the few um of their M6 pins
  between the top's M7 straps and the points where the analysis feeds each
  slice's current. M7 straps every 5.4 um over the slices, both rails reaching each slice's edges and centre, read 1.92% on VDD and 1.77% on VSS on route-7's placement, under the 2%; but a layout with that M7 density (route-8) began detailed routing with three times route-7's violations, since the straps stand at the slices' port edges (chambeshi_are-ir-1). The next layout keeps the port edges at route-7's pitch.
- Boundary skew is 47.8 ps at SS and 39.8 ps at FF against 25 ps (flat
  timing of route-7 after its ECO, chambeshi_are-flat-3): the top's registers sit at the mean of the slice's
  clock paths, its port registers at their late end (design review T1).
- The top's own logic is 64,089 cells against the ceiling of 57,000. Each of
  its 30,088 registers is a scan flop with only an inverted output held to
  its own polarity, so 18,608 cells are output inverters.
- The sustained rate is 2.001 cycles a block against the 2.0 goal.
- The Murphi model of the slice pipeline runs in three partial runs, never
  whole. Of the 17 rules that formal/README.rst lists for the specification,
  the specification and the interface now state all but the model's write
  cycles in rules 9 and 15, which count one register less than the design, and
  the last clause of rule 17 (a result offered only once both rows are staged),
  which the design does not follow: it offers with the first row read, and the
  earliest grant still finds both rows staged.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
tests, the project's own checks with their bad inputs (`make test`),
`signoff run --only lock,design,bench,mutants,coverage` on the top and
`lock,design,coverage` on the slice, the slice through global placement with
its constraint, macro and supply checks, the equivalence proof of that
netlist, the floorplan check, and `signoff run --early` on both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS (the slice
with its ECO), writes the slice's views, runs the whole sign-off of the slice
and then of the top, and the project's own checks on the netlists and
parasitics that sign-off wrote. It runs outside CI, for more than twelve
hours, most of them in the top's DRC check.
Other targets: `make final-slice`, `make eco-slice`, `make final-top`, `make eco-top`,
`make flat-timing`, `make xprop`, `make scan-shift-slice`, `make model`.

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools (versions and the step
each runs in tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with pytest, and
rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches (engine, reset from X, scan shift), SRAM and clock-gate models |
| model/ | Python reference model and the generator of tests/cases/ |
| formal/ | Murphi models of the round protocol and the slice pipeline (three partial runs) |
| constraints/ | SDC of each level and mode |
| flow/ | floorplan, grid, placement, clock tree, routing, ECO and check scripts of each level |
| scripts/ | the project's own checks and generators |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, verification |
| runs/ | run table (runs.csv), run records, sign-off excerpts and layout pictures |
