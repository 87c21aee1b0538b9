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
of 65,850. Both levels are laid out. The revised top routes clean
(chambeshi_are-route-22) and meets setup, hold, slew and IR at sign-off
(chambeshi_are-signoff-15); its DRC and flat timing have not run yet.

![routed top level, run chambeshi_are-route-22](runs/chambeshi_are_routed.png)

**Not signed off.** No release has been declared. What holds the top is
listed under *Open* below and, with every figure, in signoff/pending.

## Targets and results

Sign-off figures are at SS, 0.63 V, 100 C (setup) and at SS and FF (hold),
with 5% derates, 27 ps of setup and 8 ps of hold uncertainty. Paths through
the SRAMs rest on their typical-only views and are estimates. The slice was
laid out from commit 1e5700b, the top from commit 260b70d
(chambeshi_are-route-22) and its ECO revision on that layout at commit
b169c78 (chambeshi_are_eco-2); their sign-off runs are named in the table.
Figures of route-11, before the revision, are in runs/.

| target | specification | slice (revised) | top, base | top, ECO revision |
|---|---|---|---|---|
| core clock 1.125 GHz, setup | slack 0 or more | +3.2 ps (are_slice-signoff-7) | +12.5 ps (chambeshi_are-signoff-15) | -63.0 ps on 4 endpoints, mac_tx_tready into the port registers' clock gate at 460 ps (chambeshi_are_eco-2) |
| hold at SS and FF | slack 0 or more | +19.5 ps at SS, +4.9 ps at FF (are_slice-signoff-7) | +11.4 ps at SS, +5.0 ps at FF, both modes (chambeshi_are-signoff-15) | +5.0 ps (chambeshi_are_eco-2) |
| core skew across the hierarchy | 100 ps |  | not yet run on the revised top; route-11: 83.7 ps (chambeshi_are-flat-4) | as the base (tree frozen) |
| boundary skew, top to slice port registers | 25 ps |  | not yet run on the revised top; route-11: 54.3 ps, missed (chambeshi_are-flat-4) | as the base |
| SLVT share | at most 25% of cells | 15.2% (are_slice-signoff-7's layout) | not read yet on route-22 (route-11: 8.6%) |  |
| slice utilization | 52% | 52.17% of the frozen outline at the floorplan, 56.36% routed (are_slice-signoff-7's layout) |  |  |
| top channels | at most 10 um |  | 2.04 um (route-22) | as the base |
| routing | slice M6, top M7, power M8 and M9 | M2 to M6, clean | clean at sign-off's routing check; the router's only items are 2,254 between the notch's pins and the notch (route-22, chambeshi_are-signoff-15) | not checked |
| slew | 0.32 ns | met, worst 0.297 ns (are_slice-signoff-7) | met, worst 0.289 ns (chambeshi_are-signoff-15) | met (chambeshi_are_eco-2) |
| static IR drop | 3% per rail (1% slice, 2% top) | 0.99% (are_slice-signoff-7) | 1.17% on VDD, 1.16% on VSS (chambeshi_are-signoff-15) |  |
| DRC, LVS | no class of error beyond a stock block's | pass (are_slice-signoff-7) | LVS passes (metal and vias traced to the cells' pins, chambeshi_are-signoff-15); DRC not run on the revised top | not run |
| equivalence to the RTL | proved | proved (are_slice-signoff-7) | proved (chambeshi_are-signoff-15) | not run on chambeshi_are_eco-2 |
| ECO reach | at most 10% of the top's instances touched |  |  | 1,855 of 109,894 instances (1.69%): 597 added, 1,258 resized (chambeshi_are_eco-2) |
| sustained rate | 2.0 cycles a block at most |  | 2.0000 (testbench `workload`, replies at 128 cycles, the figure sign-off reads); 2.0052 with replies out of order (`workload_spread`) |  |
| latency, capture to capture | 4 + 6 + 4 cycles; 14 at the ports for slices 0 and 1, 13 for 2 to 7 | 6 in the slice (port monitor) | 14 and 13 cycles (testbench `latency`) |  |
| size | top at most 57,000 cells | 29,190 synthesized | 44,092 synthesized (sign-off size check passes) |  |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | 100%, 100%; 26 of 30, 20 of 20 | 100%, 99.76%; 30 of 30, 18 of 20 (107 proved equivalent) |  |

## Closed and open

Closed: the revised slice, laid out in its frozen outline and signed off
(are_slice-signoff-7, SIGNOFF PASS); the revised top's layout
(chambeshi_are-route-22: every region of the spine within its routing
supply, no router violation but the notch's pins, no open net) with setup,
hold, slew, IR, power, equivalence, gate-level simulation, scan, crossings,
clocks and constraints passing at sign-off (chambeshi_are-signoff-15); the
revision's RTL with every bench run passing, the port and latency monitors
(`make monitored`), the slice pipeline model with its mutants (`make
model`), and the top's size (44,092 cells); the region check ahead of
detailed routing, seen to fail on its bad case; scan chains stitched by
location at both levels; the threshold ECO and hold stages of the top
(`make eco-top hold-top`); the ECO revision's script, constraints and
sign-off configuration, run on the revised top (chambeshi_are_eco-2,
1.69% of instances touched); the hand-off views of the slice and of
the base top, built from route-22 and its sign-off extraction (`make
views-slice views-top`; the ECO revision's, `make views-eco`, not yet), with
doc/integration.rst; the project's own checks,
each seen to fail on its bad input.

Open, each with its figure and run in signoff/pending:

- DRC of the revised top: left out of chambeshi_are-signoff-15, since the
  deck takes most of a top run.
- Levels: the slice's whole run predates a top-only RTL file that it also
  hashes (rtl/are_top_chain.sv's kept pairs), so the slice needs its whole
  run again; the slice itself is unchanged. The record check waits for the
  revised top's first whole run.
- Flat timing, core and boundary skew on the revised top (route-11 missed
  boundary skew with 54.3 ps against 25).
- The ECO revision: setup -63.0 ps at SS on 4 endpoints, `mac_tx_tready`
  into the port registers' clock gate, whose clock pin stands 270 ps ahead
  of the registers that the 460 ps budget counts from
  (chambeshi_are_eco-2); its rtl, frozen and remaining checks have not run
  on this layout, nor its hand-off views.
- A whole `make signoff` in one session, and release 1.0.
- Weaknesses: mutant 102 of the top is unobservable only at the specified
  clock ratio; `workload_spread` gives 2.0052 cycles a block (replies out of
  order) against 2.0000 for the sign-off workload.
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
run one by one on the revised top (runs/chambeshi_are-route-22.rst).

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
