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
RTL: the slice (are_slice-route-10) is signed off (are_slice-signoff-9,
SIGNOFF PASS), and the top (chambeshi_are-route-24) is routed and signed off
in part (chambeshi_are-signoff-16).

![routed top level, run chambeshi_are-route-24](runs/chambeshi_are_routed.png)

**Not signed off.** No release has been declared. What holds the top is
listed under *Open* below and, with every figure, in signoff/pending.

## Targets and results

Sign-off figures are at SS, 0.63 V, 100 C (setup) and at SS and FF (hold),
with 5% derates, 27 ps of setup and 8 ps of hold uncertainty. Paths through
the SRAMs rest on their typical-only views and are estimates. The slice was
laid out at commit 55dfaf4 and the top at commit c863589 (route-24, its slew
ECO and hold stage at 6f95464), both on the RTL of commit c863589; the ECO
revision was rebuilt on route-24 at commit a119a4e (chambeshi_are_eco-3).
The committed flow (commit c3d38ad) routes the two ECO stages in 12 passes
and builds route-25, which was checked for slack, slew and LVS only.
Their runs are named in the table. Figures of earlier layouts are in runs/.

| target | specification | slice | top, base | top, ECO revision |
|---|---|---|---|---|
| core clock 1.125 GHz, setup | slack 0 or more | +10.2 ps (are_slice-signoff-9) | +9.9 ps (chambeshi_are_slack16, route-24) | -72.9 ps on 2 endpoints, mac_tx_tready into the port registers' clock gate at 460 ps (chambeshi_are_eco-3) |
| hold at SS and FF | slack 0 or more | +4.2 ps (are_slice-signoff-9) | +5.6 ps, both modes (chambeshi_are_slack16, route-24) | +1.3 ps (chambeshi_are_eco-3) |
| core skew across the hierarchy | 100 ps |  | not run on route-24; route-11: 83.7 ps (chambeshi_are-flat-4) | as the base (tree frozen) |
| boundary skew, top to slice port registers | 25 ps |  | not run on route-24; route-11: 54.3 ps, missed (chambeshi_are-flat-4) | as the base |
| SLVT share | at most 25% of cells | 14.6% (route-10) | 11.3% (route-24) |  |
| slice utilization | 52% | 52.21% of the frozen outline at the floorplan, 56.28% routed (route-10) |  |  |
| top channels | at most 10 um |  | 2.04 um (route-24) | as the base |
| routing | slice M6, top M7, power M8 and M9 | M2 to M6, clean (are_slice-signoff-9) | fails: 24 markers in the spine beside slice 1, left by the slew ECO's and hold stage's 3 passes of detailed routing (chambeshi_are-signoff-16); route-25 routes them in 12 passes and ends at the router's 2 violations and the notch's 2,254 items | not checked |
| slew | 0.32 ns | met, worst 0.293 ns (are_slice-signoff-9) | missed: 0.349 ns at `u_ingest.fn_beat_n[212]`, 2 pins, behind a buffer that the slew ECO added (chambeshi_are-signoff-16); a second slew pass on sign-off's extraction cleared both in a copy (chambeshi_are_slew2) | the base's two misses (chambeshi_are_eco-3) |
| static IR drop | 3% per rail (1% slice, 2% top) | 0.71% on each rail (are_slice-signoff-9) | 1.12% on VDD, 1.15% on VSS (chambeshi_are-signoff-16) |  |
| DRC, LVS | no class of error beyond a stock block's | pass (are_slice-signoff-9) | LVS fails: 11 shorts left by the slew ECO's and hold stage's short routing on route-24 (chambeshi_are-signoff-16), 2 on route-25, the full route's two router violations; DRC not run on route-24 | not run |
| equivalence to the RTL | proved | proved (are_slice-signoff-9) | proved (chambeshi_are-signoff-16) | not run |
| ECO reach | at most 10% of the top's instances touched |  |  | 1,496 of 112,050 instances (1.34%): 600 added, 896 resized (chambeshi_are_eco-3) |
| sustained rate | 2.0 cycles a block at most |  | 2.0000 (testbench `workload`, replies at 128 cycles, the figure sign-off reads); `workload_refill` 2.0000; 2.0033 with replies out of order (`workload_spread`) |  |
| latency, capture to capture | 4 + 6 + 4 cycles; 14 at the ports for slices 0 and 1, 13 for 2 to 7 | 6 in the slice (port monitor) | 14 and 13 cycles (testbench `latency`) |  |
| retransmission | `RETRY_TIMEOUT` + 14 cycles between copies on `mac_tx`, none while a copy is inside |  | exactly 114 at 100 (`faults`); no pile-up across stalls of 3,000 and 10,240 cycles |  |
| size | top at most 57,000 cells | 28,504 synthesized | 46,046 synthesized (sign-off size check passes) |  |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | pass (are_slice-signoff-9) | pass (chambeshi_are-signoff-16) |  |

## Closed and open

Closed: the three faults of the RTL, each with a run that fails before its
mend (doc/verification.rst, "Stalls, refill spacing and the held read
word"): a stall of `mac_tx` no longer spends time-outs or retries, the refill
poll spaces each slice's batches by eight cycles, and a read cut by a core
reset returns the word the core answered. The interface and integration
notes state the AHB-Lite reset behaviour, the batch request's hold, the
STATUS bits, CONTROL writes while running or in reset, the start after
`STATUS.idle` and the shortest reset. The slice, laid out in its frozen
outline with an M5 pair at its port edge and a slew ECO stage, is signed off
(are_slice-signoff-9, SIGNOFF PASS). The top is routed with every region of
the spine within its supply, meets setup and hold, and passes 22 of its
sign-off checks, among them the testbench, coverage, mutants, equivalence,
gate-level simulation, IR, power and constraints (chambeshi_are-signoff-16).
The monitored bench passes all 19 runs, and CI is green on a fresh clone of
9fe1c30 (later commits change README and runs/ only).

Open, each with its figure and run in signoff/pending:

- The top's layout (chambeshi_are-signoff-16, route-24): 24 routing markers
  and 11 LVS shorts left by the slew ECO's and hold stage's short routing
  (route-25, with 12 passes, has 2 shorts, the full route's two router
  violations); two slew misses (0.349 ns) behind a buffer that the slew ECO
  added, which a second slew pass cleared in a copy; port skew 52.4 ps
  against 44.4 ps at the `mac_tx` port registers, whose gated branch comes
  out 52 ps late after routing. DRC has not run on route-24, and the record
  waits for the top's first whole run.
- Flat timing, core and boundary skew: not run on route-24 (route-11 missed
  boundary skew with 54.3 ps against 25).
- The ECO revision (chambeshi_are_eco-3): setup -72.9 ps at SS on 2
  endpoints, `mac_tx_tready` into the port registers' clock gate, whose clock
  pin stands about 270 ps ahead of the registers that the 460 ps budget
  counts from; the base's two slew misses; its rtl, routing, LVS, DRC checks
  and its hand-off views have not run on this build.
- The hand-off views of the slice and the top were not rebuilt on the
  mended RTL (`make views`).
- A whole `make signoff` in one session, and release 1.0.
- Weaknesses: mutant 102 of the top is unobservable only at the specified
  clock ratio; `workload_spread` gives 2.0033 cycles a block (replies out of
  order) against 2.0000 for the sign-off workload; `workload_refill` gives
  2.0000 on the scheduler before the mend too, so only the spacing check
  tells them apart; the region check reads 97% at the spine beside slices 5
  and 1.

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
runs/chambeshi_are-route-24.rst). Every ECO stage that the present layouts
used is in `make layouts`: the threshold ECO, the slew ECO (`make
electrical-slice`, `make electrical-top`) and the top's hold stage. No
script of an earlier layout's ECO was dropped. No sign-off item is pending
with a 'tool:' reason.

Other targets: `make layouts`, `make final-top`, `make eco-top`,
`make electrical-top`, `make hold-top`, `make eco-revision`,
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
