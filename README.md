# Chambeshi-ARE

Chambeshi-ARE is the sparse all-reduce engine of a 2x400GbE training SmartNIC.
It takes gradient blocks from the DMA engine, drops the all-zero ones, and runs
96 coordination units, each against one aggregator of the switch, so that one
128-byte block leaves every two cycles. It is built in ASAP7 for 1.125 GHz as
eight identical hardened slices (`are_slice`, 12 units and 7 SRAMs each) under
an L-shaped top (`chambeshi_are`).

![routed top level with the eight slices, run chambeshi_are-route-3](runs/chambeshi_are_routed.png)

The design is **not signed off**. This is the first full pass: both levels
are routed to GDS. The slice has had two whole sign-off runs; the second
(are_slice-signoff-2) passes every check but one, where the reason of one
exception stood a line too far from it. That is mended, but no whole run has
been made since. The top's first whole run (chambeshi_are-signoff-1) had
reported all but its routing, LVS, DRC, IR drop, timing audit, levels and
record checks when this pass landed: it misses setup by 189.9 ps and hold
by 370.8 ps (shift mode), and detailed routing left 39,016 violations. Its
open items are listed below and in signoff/pending.

## RTL freeze

The RTL is frozen at commit e358a69. From here on an RTL change needs a
reason from a report, a review or a failing test. The review of this pass
(doc/design_review.rst, T1 to T8) gives the candidates: fewer port pins a
slice (T4), and the merge structure if the boundary's clock skew, mended
first, still leaves it short (T3).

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
5062d94's scripts build (are_slice-route-6 and its ECO); later commits time
the scan inputs in the flow again, so a rebuild from this commit differs.
The top's layout of this pass was built stage by stage while its scripts
changed; the records chambeshi_are-route-1 to -3 say which stage ran with
which settings. `make signoff` from this commit, which rebuilds both, has not
been run yet. Sign-off figures are at SS, 0.63 V, 100 C (setup) and at SS
and FF (hold), with 5% derates, 27 ps of setup and 8 ps of hold uncertainty. Paths that touch the
SRAMs rest on their typical-only views and are estimates.

| target | specification | slice | top |
|---|---|---|---|
| core clock 1.125 GHz, setup | slack 0 or more | +8.5 ps (are_slice-signoff-2) | -189.9 ps at SS, 469 endpoints (chambeshi_are-signoff-1); -1,055.7 ps on the global routes |
| hold at SS and FF | slack 0 or more | +2.2 ps at FF, +5.7 ps at SS (are_slice-signoff-2) | -37.5 ps at FF, functional; -370.8 ps in shift mode (chambeshi_are-signoff-1) |
| core skew across the hierarchy | 100 ps | | 141.3 ps at SS (flat timing of both levels) |
| boundary skew, spine to slice port registers | 25 ps | | 106.8 ps at SS (flat timing) |
| SLVT share | at most 25% of cells | 13.0% (are_slice-route-6) | 28.3% of 157,255 cells (chambeshi_are-route-3), missed |
| slice utilization | 52% | 51.90% at the floorplan, 56.32% routed | |
| top channels | at most 10 um | | 2.04 um at most (chambeshi_are-route-3) |
| routing layers | slice M6, top M7, power M8 and M9 | M2 to M6 | M2 to M7; 39,016 detailed-routing violations left (chambeshi_are-route-3) |
| static IR drop | 3% per rail (1% slice, 2% top) | 0.71% on each rail (are_slice-signoff-2) | not finished when this pass landed |
| DRC, LVS | no class of error beyond a stock block's | pass (are_slice-signoff-2) | not finished when this pass landed |
| sustained rate | 2.0 cycles a block at most | 2.001 over 4,976 block requests (testbench `+test=workload`) | |
| latency, reply on `mac_rx` to next request on `mac_tx` | 15 cycles (4 + 6 + 4 + 1) | 15 cycles (testbench `+test=latency`) | |
| size | slice about 26,000 cells, top about 19,000 | 29,450 synthesized | 64,089 synthesized, buffers and ties aside (at most 57,000), missed; 157,255 after repair |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.75% |
| mutants | 85% of 30, 70% of 20 | 26 of 30 and 20 of 20 (are_slice-signoff-2) | 30 of 30, 20 of 20 |

## What is closed and what is open

Closed in this pass: scan chains stitched by location at both levels (8 a
slice, and 8 at the top through the top's flops, a lockup latch and chain k of
every slice), the slice's clock tree with its SRAMs on the register tree,
routing and GDS of both levels, the slice's views for the top (LEF, Liberty at
SS, FF and TT from one session each, GDS), a threshold ECO stage on the routed
slice, the project's own checks (flat timing and skew, SLVT, utilization,
channel widths, a four-state reset simulation and a scan shift simulation,
each seen to fail on its bad input), coverage in CI, and `make signoff`.

Open, each with its figure in signoff/pending:

- The top misses timing at sign-off (chambeshi_are-signoff-1): setup
  -189.9 ps on the functional paths into the first scan flop of each chain,
  which the flow had left untimed; hold -37.5 ps in the functional mode and
  -370.8 ps in shift mode, where the hclk tree reaches its registers about
  420 ps before the clk tree. The layout tool's global routes read -1,055.7 ps
  on the paths from the slices into the merges, mostly hold padding (34,568
  buffers) that the clock skew at the slice boundary called for: the tree
  builder's tree puts the top's registers up to 106.8 ps from the slices'
  (flat timing; design review T1 to T3). The top's SLVT share is 28.3%.
- The top's detailed routing was bounded to three passes and leaves 39,016
  violations, mostly shorts and end-of-line spacing on M3 to M5 along the west
  stack's port edges. The slice's 2,379 ports take 85% of the M4 and M6 tracks
  at its edge, however wide the spine (chambeshi_are-route-3, review T4).
- The top's clock is the tree builder's, balanced against the slices' own
  insertion delay, not the planned trunk with a tap at each slice.
- The top's own logic is 64,089 cells against the ceiling of 57,000 (1.5
  times the planned 38,000).
- The sustained rate is 2.001 cycles a block against the 2.0 goal.
- The Murphi model of the slice pipeline runs in three partial runs, never
  whole; of the 17 rules that formal/README.rst lists for the specification,
  the specification states the first (a retransmission is cancelled while its
  reply is matched) and the twelfth.
- Flat timing of both levels (sign-off's netlists and parasitics): setup
  -228.5 ps and hold -10.2 ps in the functional mode at SS, hold -370.8 ps in
  shift mode; core skew 141.3 ps against 100 ps and boundary skew up to
  106.8 ps against 25 ps. Its functional FF session did not run.
- The top's rtl and equiv checks see slice 0's scan inputs driven by the
  top's part of each chain, which the RTL does not have; the next layout puts
  the top's flops after slice 7 instead. A synchronizer pair split by the
  chain fails crossings on this layout; the stitch is mended.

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
parasitics that sign-off wrote. It runs outside CI, for about seven hours.
Other targets: `make final-slice`, `make eco-slice`, `make final-top`,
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
