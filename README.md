# Chambeshi-ARE

Chambeshi-ARE is the sparse all-reduce engine of a 2x400GbE training SmartNIC.
It takes gradient blocks from the DMA engine, drops the all-zero ones, and runs
96 coordination units, each against one aggregator of the switch, so that one
128-byte block leaves every two cycles. It is built in ASAP7 for 1.125 GHz as
eight identical hardened slices (`are_slice`, 12 units and 7 SRAMs each) under
an L-shaped top (`chambeshi_are`). It ships in two revisions: the base, and
the ECO revision of the NIC floorplan, which moves the `mac_rx` pins to the
south edge's east half and tightens both MAC budgets.

The design is in its spine and merge revision (doc/merge_plan.rst): each
slice has one shared output port (1,816 ports instead of 2,367), the top
joins the slices' beats in chains along the spine and feeds them from two
spine registers a stream, and the top synthesizes to 44,092 cells instead
of 65,850. The revised slice is laid out and signed off; the revised top
is placed and globally routed, but its routes still overflow the spine, so
it has no detailed routing yet.

![routed top level before the revision, run chambeshi_are-route-11](runs/chambeshi_are_routed.png)

**Not signed off.** No release has been declared. What holds the top is
listed under *Open* below and, with every figure, in signoff/pending.

## Targets and results

Sign-off figures are at SS, 0.63 V, 100 C (setup) and at SS and FF (hold),
with 5% derates, 27 ps of setup and 8 ps of hold uncertainty. Paths through
the SRAMs rest on their typical-only views and are estimates. The slice and
revised-top figures come from the revision's commits (the slice's layout
from commit 1e5700b, the top's last global route from 8924a53); route-11,
the last routed top, was laid out from commit 452a5b7 and signed off at
commit 39b62c5, before the revision.

| target | specification | slice (revised) | top, base | top, ECO revision |
|---|---|---|---|---|
| core clock 1.125 GHz, setup | slack 0 or more | +3.2 ps (are_slice-signoff-7) | revised top: no routed layout; route-11 before the revision: -81.7 ps on 13 endpoints (chambeshi_are-signoff-13) | -174.2 ps on 113 endpoints, mac_tx_tready at 460 ps (route-9, chambeshi_are_eco-1) |
| hold at SS and FF | slack 0 or more | +19.5 ps at SS, +4.9 ps at FF (are_slice-signoff-7) | route-11: met in both modes at SS, TT and FF (chambeshi_are-signoff-13) | -3.3 ps at SS, -7.7 ps at FF (route-9, chambeshi_are_eco-1) |
| core skew across the hierarchy | 100 ps |  | route-11: 83.7 ps at SS, 71.8 ps at FF (chambeshi_are-flat-4) | as the base (tree frozen) |
| boundary skew, top to slice port registers | 25 ps |  | route-11: 54.3 ps at SS, 59.4 ps at FF (chambeshi_are-flat-4), missed | as the base |
| SLVT share | at most 25% of cells | 15.2% (are_slice-signoff-7's layout) | route-11: 8.6% of 128,009 cells |  |
| slice utilization | 52% | 52.17% of the frozen outline at the floorplan, 56.36% routed (are_slice-signoff-7's layout) |  |  |
| top channels | at most 10 um |  | 2.04 um (route-11) | as the base |
| routing | slice M6, top M7, power M8 and M9 | M2 to M6, clean | revised top: global routes over 70% of the supply in 13 to 21 of 24 regions (chambeshi_are-route-12 to -15), 8 of 24 with the spine 40 um wider as an uncommitted trial (route-16), so no detailed routing yet; route-11: 25,263 router violations | 1 open net (route-9, chambeshi_are_eco-1) |
| slew | 0.32 ns | met, worst 0.297 ns (are_slice-signoff-7) | route-11: 35 pins over, worst 0.537 ns (chambeshi_are-signoff-13) | 26 pins over (route-9, chambeshi_are_eco-1) |
| static IR drop | 3% per rail (1% slice, 2% top) | 0.99% (are_slice-signoff-7) | route-11 with the redrawn grid: 1.09% on VDD, 1.20% on VSS (chambeshi_are-signoff-14), met; route-9 with the old grid had 3.47% and 3.29% |  |
| DRC, LVS | no class of error beyond a stock block's | pass (are_slice-signoff-7) | route-11: no verdict (the run was stopped by the machine's memory limit; in 324 of 958 windows no M6.W.2 or V7 enclosure marker, which were the old grid's largest classes); LVS 792 shorts and 6 opens on route-7 | not run |
| equivalence to the RTL | proved | proved (are_slice-signoff-7) | route-11: proved (chambeshi_are-signoff-13) | passes against route-9's netlist (chambeshi_are_eco-1) |
| ECO reach | at most 10% of the top's instances touched |  |  | 4,140 of 126,923 instances (3.26%) on route-9 (chambeshi_are_eco-1) |
| sustained rate | 2.0 cycles a block at most |  | 2.0000 (testbench `workload`, replies at 128 cycles, the figure sign-off reads); 2.0052 with replies out of order (`workload_spread`) |  |
| latency, capture to capture | 4 + 6 + 4 cycles; 14 at the ports for slices 0 and 1, 13 for 2 to 7 | 6 in the slice (port monitor) | 14 and 13 cycles (testbench `latency`) |  |
| size | top at most 57,000 cells | 29,190 synthesized | 44,092 synthesized (sign-off size check passes; route-11 before the revision had 65,747) |  |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100%, 100%; 26 of 30, 20 of 20 | 100%, 99.76%; 30 of 30, 18 of 20 |  |

## Closed and open

Closed: the revised slice, laid out in its frozen outline and signed off
(are_slice-signoff-7, SIGNOFF PASS); the revision's RTL with every bench run
passing, the port and latency monitors (`make monitored`), the slice
pipeline model with its mutants (`make model`), and the top's size (44,092
cells); the region check ahead of detailed routing, seen to fail on its bad
case; scan chains stitched by location at both levels; the hold ECO stage
(`make hold-top`) and a slew ECO stage (`make electrical-top`, left out of
`make layouts` after it made route-11 worse, chambeshi_are-electrical-1);
the top's power grid, whose static drop meets 2% on route-11
(chambeshi_are-signoff-14); the ECO revision's script, constraints and
sign-off configuration; the
hand-off view targets (`make views-slice views-top views-eco`, last built
before the revision), with doc/integration.rst; the project's own checks,
each seen to fail on its bad input.

Open, each with its figure and run in signoff/pending:

- Routing of the revised top. Its global routes fail the region check in
  13 to 21 of 24 regions (chambeshi_are-route-12 to -15): the strips beside
  the port edges, where the broadcasts of `fn`, `fs`, `r2` and `r3n` run
  from slice to slice, and the foot of the spine around the transmit ring
  (about 210%). Fanout buffers fixed in the middle of the spine bring the
  port edges to the plan's 69% and four strips to about half (route-13 and
  -15), but raise the overflow elsewhere and the timing miss at global
  route; the next layouts work on the buffers' place and timing, the
  strips beside slices 1 and 2 and the ring.
- Everything that needs a routed revised top: setup, slew, IR, DRC, LVS,
  flat timing, the ECO revision on it, the hand-off views of both revisions
  and a whole `make signoff`. The last routed top (route-11, before the
  revision) misses setup by 81.7 ps, slew on 35 pins and boundary skew
  (54.3 ps against 25), and has 25,263 router violations.
- Boundary skew: the trunk's balance at the tree stage (18.9 ps) did not
  hold on route-11's routed layout (54.3 ps), and the slice's own port
  registers spread over about 35 ps.
- Two control mutants of the top survive (`u_ingest.busy` and the
  write-back room count), and `workload_spread` gives 2.0052 cycles a block
  (replies out of order) against 2.0000 for the sign-off workload.

## Building and testing

The test command is `make ci` (what `.ci/run` calls): the model's tests, the
project's own checks with their bad inputs (`make test`, the monitored bench
and the region check's case among them), `signoff run --only
lock,design,bench,mutants,coverage` on the top and `lock,design,coverage` on
the slice, the slice through global placement with its constraint, macro and
supply checks, the equivalence proof of that netlist, the floorplan check,
and `signoff run --early` on both levels.

`make signoff` rebuilds both levels from a clean checkout to GDS with their
ECO and hold stages, writes the slice's views, runs the slice's sign-off
beside the top's layout, then the top's sign-off beside the ECO revision and
its sign-off, the project's own checks, and the hand-off views, and prints
its time. It runs outside CI and has not run end to end: with the revision,
the top's flow stops at the region check after global routing.

Other targets: `make layouts`, `make final-top`, `make eco-top`,
`make electrical-top`, `make hold-top`, `make eco-revision`,
`make signoff-eco`, `make views`, `make flat-timing`, `make xprop`,
`make monitored`, `make scan-shift-slice`, `make model`.

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools (versions and the step
each runs in tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with pytest, and
rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches (engine, port monitor, reset from X, scan shift), SRAM and clock-gate models |
| model/ | Python reference model and the generator of tests/cases/ |
| formal/ | Murphi models of the round protocol and the slice pipeline |
| constraints/ | SDC of each level and mode |
| flow/ | floorplan, grid, placement, clock tree, routing, region check, ECO, hold and view scripts of each level |
| eco/ | the ECO revision: pin move, sizing script and its constraints |
| scripts/ | the project's own checks and generators |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, the spine and merge plan, verification |
| runs/ | run table (runs.csv), run records, sign-off excerpts and layout pictures |
