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
slice has one shared output port, the top joins the slices' beats in chains
along the spine and feeds them from two spine registers a stream. Since
commit c863589 a unit's retry timer counts from its request's first beat on
`mac_tx`, which the top reports back to the slice on two new slice inputs
(`tx_sent`, `tx_sent_unit`, 1,822 slice ports), the refill poll gives a
slice at most one batch in eight cycles, and the register word held for
`hclk` is reset by neither reset. Both levels were laid out again on that
RTL and both are signed off: the slice (are_slice-route-10,
are_slice-signoff-9) and the top (chambeshi_are-route-26,
chambeshi_are-signoff-17), each with SIGNOFF PASS. The ECO revision was
rebuilt on the new top (chambeshi_are_eco-5) and is not signed off.

![routed top level, run chambeshi_are-route-26](runs/chambeshi_are_routed.png)

**Signed off: the slice and the base top. Not signed off: the ECO
revision. Missed outside sign-off: the boundary skew of the base top
(47.3 ps against 25 ps, flat timing).** No release has been declared. What is open is listed under
*Open* below and, with every figure, in signoff/pending.

## Targets and results

Sign-off figures are at SS, 0.63 V, 100 C (setup) and at SS and FF (hold),
with 5% derates, 27 ps of setup and 8 ps of hold uncertainty. Paths through
the SRAMs rest on their typical-only views and are estimates. All levels
are on the RTL of commit c863589. The slice was laid out at commit 55dfaf4.
The top's full route and first ECO stages are route-24's (commit c863589,
stages at 6f95464), routed again in 12 passes as route-25 (commit c3d38ad);
its second ECO pass and knot stage, which made route-26, ran at commit
0ebbb31, and its whole sign-off at commit b0c5a6a. The ECO revision was
rebuilt on route-26 at commit c835e85 (chambeshi_are_eco-5). Their runs are
named in the table. Figures of earlier layouts are in runs/.

| target | specification | slice | top, base | top, ECO revision |
|---|---|---|---|---|
| core clock 1.125 GHz, setup | slack 0 or more | +10.2 ps (are_slice-signoff-9) | +3.2 ps (chambeshi_are-signoff-17) | -76.4 ps on 3 endpoints: `mac_tx_tready` into the port registers' clock gate at the 460 ps budget, and two port registers on the transmit ring's read (-9.3 and -3.4 ps) (chambeshi_are_eco-5) |
| hold at SS and FF | slack 0 or more | +4.2 ps (are_slice-signoff-9) | +4.9 ps, both modes (chambeshi_are-signoff-17) | +1.0 ps (chambeshi_are_eco-5) |
| core skew across the hierarchy | 100 ps |  | 81.4 ps at SS, 72.3 ps at FF (chambeshi_are-flat-5) | as the base (tree frozen) |
| boundary skew, top to slice port registers | 25 ps |  | missed: 47.3 ps at SS and 33.5 ps at FF, at every slice (chambeshi_are-flat-5) | as the base |
| port skew, registers on port paths | 5% of the period (44.4 ps) of their mean | met (are_slice-signoff-9) | 31.9 ps at SS (chambeshi_are-signoff-17) | as the base |
| SLVT share | at most 25% of cells | 14.6% (route-10) | 11.4% (route-26) |  |
| slice utilization | 52% | 52.21% of the frozen outline at the floorplan, 56.28% routed (route-10) |  |  |
| top channels | at most 10 um |  | 2.04 um (route-26) | as the base |
| routing | slice M6, top M7, power M8 and M9 | M2 to M6, clean (are_slice-signoff-9) | clean (chambeshi_are-signoff-17); the router's items against the die's notch, which no wire mends, are not counted | clean (chambeshi_are_eco-5) |
| slew | 0.32 ns | met, worst 0.293 ns (are_slice-signoff-9) | met (chambeshi_are-signoff-17) | met (chambeshi_are_eco-5) |
| static IR drop | 3% per rail (1% slice, 2% top) | 0.71% on each rail (are_slice-signoff-9) | 1.12% on VDD, 1.15% on VSS (chambeshi_are-signoff-17) |  |
| DRC, LVS | no class of error beyond a stock block's | pass (are_slice-signoff-9) | pass, DRC on the 958 windows drawn of 4,788 (chambeshi_are-signoff-17) | LVS passes; DRC not run (chambeshi_are_eco-5) |
| equivalence to the RTL | proved | proved (are_slice-signoff-9) | proved (chambeshi_are-signoff-17) | the routed netlist matches the RTL (sign-off's rtl check, chambeshi_are_eco-5); equiv not run |
| ECO reach | at most 10% of the top's instances touched |  |  | 1,403 of 112,050 instances (1.25%): 599 added, 804 resized (chambeshi_are_eco-5) |
| sustained rate | 2.0 cycles a block at most |  | 2.0000 (testbench `workload`, replies at 128 cycles, the figure sign-off reads); `workload_refill` 2.0000; 2.0033 with replies out of order (`workload_spread`) |  |
| latency, capture to capture | 4 + 6 + 4 cycles; 14 at the ports for slices 0 and 1, 13 for 2 to 7 | 6 in the slice (port monitor) | 14 and 13 cycles (testbench `latency`) |  |
| retransmission | `RETRY_TIMEOUT` + 14 cycles between copies on `mac_tx`, none while a copy is inside |  | exactly 114 at 100 (`faults`); no pile-up across stalls of 3,000 and 10,240 cycles |  |
| size | top at most 57,000 cells | 28,504 synthesized | 46,038 synthesized (chambeshi_are-signoff-17) |  |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | pass (are_slice-signoff-9) | pass (chambeshi_are-signoff-17) |  |
| power |  | 57.97 mW (are_slice-signoff-9) | 568.9 mW (chambeshi_are-signoff-17) |  |

## Closed and open

Closed: the three faults of the RTL, each with a run that fails before its
mend (doc/verification.rst, "Stalls, refill spacing and the held read
word"): a stall of `mac_tx` no longer spends time-outs or retries, the refill
poll spaces each slice's batches by eight cycles, and a read cut by a core
reset returns the word the core answered. The interface and integration
notes state the AHB-Lite reset behaviour, the batch request's hold, the
STATUS bits, CONTROL writes while running or in reset, the start after
`STATUS.idle` and the shortest reset. The slice is signed off
(are_slice-signoff-9, SIGNOFF PASS). The base top is signed off
(chambeshi_are-signoff-17, SIGNOFF PASS: all 29 checks that apply, DRC,
LVS, routing, slack, clocks, electrical, IR and the record among them): its
second ECO pass mends the last slew miss with a threshold swap and brings
the `mac_tx` port registers' gated branch within the port-skew limit by
its leaf buffers' threshold, and the knot stage routes the nets of the
router's last two shorts anew (runs/chambeshi_are-route-26.rst). The
hand-off views (`make views`: LEF, GDS, netlist, Liberty and SPEF at SS, TT
and FF, SDC of both modes) were built from the present layouts of the
slice, the base top and the ECO revision, each with its sign-off run's
extraction; the ECO revision's come from a revision that is not signed off.
The monitored bench passes all 19 runs, and CI is green on a fresh clone of
5bf0fe5 (later commits change README and runs/ only).

Open, each with its figure and run in signoff/pending:

- The ECO revision (chambeshi_are_eco-5): setup -76.4 ps at SS on 3 endpoints. The worst is
  `mac_tx_tready` into the port registers' clock gate, whose clock pin
  stands on the frozen tree about 180 ps ahead of the registers that the
  460 ps budget counts from; the input buffer, one buffer and one OA21 are
  all the path holds, so sizing cannot give it back, and moving the gate's
  delay line behind the gate would bring its clock pin 158 ps earlier still
  (read on route-25's extraction). A base whose gated branch under that
  gate is shallower, or whose gate is cloned nearer its leaves, is the next
  attempt. Two port registers of the ring's read miss by 9.3 and 3.4 ps.
  Frozen, rtl, electrical, LVS and routing pass; DRC, the other checks and
  a whole run have not run on this build.
- Boundary skew (chambeshi_are-flat-5, route-26): 47.3 ps at SS and 33.5
  ps at FF against 25 ps, at every slice. After routing, the top's boundary
  registers stand 35 to 45 ps after the slices' port registers at SS, and
  the write-back chain's and receive broadcast's registers 29 to 33 ps
  before them at FF. The port skew ECO's way (leaf buffers at a faster
  threshold, setup given back by threshold swaps) would serve the late side
  and was not tried, since a whole sign-off of the result would not have
  ended within the session. The flat check also fails on 149 drivers that it
  counts as loaded without parasitics: the unread AHB-Lite inputs and tie
  cells' outputs. Setup, hold and core skew (81.4 ps) meet.
- A whole `make signoff` in one session, and release 1.0.
- Weaknesses: mutant survivors of chambeshi_are-signoff-17's draw, 1
  (`rtl/are_unit.sv:117`, the copy count that issue 20 added, stuck high:
  read from the RTL, not from a run: a unit's timer would then run one
  cycle in four, which a run that times a lost reply of that one unit
  would see), 102 (unobservable only at
  the specified clock ratio) and 107 (`rtl/are_top_arbiter.sv:99`), none
  with a new test yet; `workload_spread` gives 2.0033 cycles a block
  (replies out of order) against 2.0000 for the sign-off workload;
  `workload_refill` gives 2.0000 on the scheduler before the mend too, so
  only the spacing check tells them apart; the region check reads 97% at
  the spine beside slices 5 and 1, where detailed routing leaves a few
  shorts that only the knot stage mends.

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
its time. It runs outside CI and has not run end to end; its stages were
run one by one on the mended RTL (runs/are_slice-route-10.rst,
runs/chambeshi_are-route-26.rst). Every ECO stage that the present layouts
used is in `make layouts`: the threshold ECO, the slew ECO (`make
electrical-slice`, `make electrical-top`), the top's hold stage, its
second ECO pass on a fresh extraction (`make trim-top`: slew, port skew,
threshold swaps, hold) and its knot stage (`make knots-top`). Route-26's
second pass took route-25's extraction (`TOP_POST_ECO_REUSE=1`), which
`make trim-top` otherwise makes with a slack run of its own. No script of an
earlier layout's ECO was dropped. No sign-off item is pending
with a 'tool:' reason.

Other targets: `make layouts`, `make final-top`, `make eco-top`,
`make electrical-top`, `make hold-top`, `make trim-top`, `make knots-top`,
`make eco-revision`,
`make signoff-eco`, `make views`, `make flat-timing`, `make xprop`,
`make monitored`, `make scan-shift-slice`, `make model`.

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools (versions and the step
each runs in tools/README.rst), OpenROAD-flow-scripts with its ASAP7
platform, OpenROAD and OpenSTA, KLayout, Verilator, Python 3 with pytest,
rumur for `make model`, and SymbiYosys for `make wb-room-proof`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches (engine, port monitor, reset from X, scan shift), SRAM and clock-gate models |
| model/ | Python reference model and the generator of tests/cases/ |
| formal/ | Murphi models of the round protocol and the slice pipeline, and the write-back room proof |
| constraints/ | SDC of each level and mode |
| flow/ | floorplan, grid, placement, clock tree, routing, region check, ECO, hold and view scripts of each level |
| eco/ | the ECO revision: pin move, sizing script and its constraints |
| scripts/ | the project's own checks and generators |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, the spine and merge plan, verification |
| runs/ | run table (runs.csv), run records, sign-off excerpts and layout pictures |
