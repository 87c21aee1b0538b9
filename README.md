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
along the spine and feeds them from two spine registers a stream. A unit's
retry timer counts from its request's first beat on `mac_tx`, the refill
poll gives a slice at most one batch in eight cycles, and after a start the
transmit arbiter grants nothing until the first polls have filled every
enabled unit (doc/specification.rst, "Refill scheduler"), so that the units
start with the reserve that the refill latency needs.

The slice is laid out as are_slice-route-10 and signed off in
are_slice-signoff-10. The base top is laid out on the present RTL as
chambeshi_are-route-30 and signed off in chambeshi_are-signoff-20. The ECO
revision is built on route-30 as chambeshi_are_eco-8 and judged in
chambeshi_are_eco-8's sign-off run. Figures are from the runs named, made
at commit 6787e33 or earlier.

![routed top level, run chambeshi_are-route-30](runs/chambeshi_are_routed.png)

**Signed off on the present RTL: the slice (are_slice-signoff-10) and the
base top (chambeshi_are-signoff-20, SIGNOFF PASS). Not signed off: the ECO
revision, whose setup misses at the revised MAC budgets
(chambeshi_are_eco-8). Missed outside sign-off: the base top's boundary
skew at SS (46.3 ps against 25 ps, chambeshi_are-flat-7).** No release has
been declared. What is open is listed under *Open* below and, with every
figure, in signoff/pending.

## Targets and results

Sign-off figures are at SS, 0.63 V, 100 C (setup) and at SS and FF (hold),
with 5% derates, 27 ps of setup and 8 ps of hold uncertainty. Paths through
the SRAMs rest on their typical-only views and are estimates. The slice's
figures are from are_slice-signoff-10 (present RTL, layout of commit
55dfaf4) and are_slice-signoff-9 (the same layout); the base top's from
chambeshi_are-signoff-20 and chambeshi_are-flat-7 on route-30; the ECO
revision's from chambeshi_are_eco-8 on route-30. Figures of earlier layouts
are in runs/.

| target | specification | slice | top, base | top, ECO revision |
|---|---|---|---|---|
| core clock 1.125 GHz, setup | slack 0 or more | +10.2 ps (are_slice-signoff-10) | +0.2 ps (chambeshi_are-signoff-20); +6.3 ps flat (chambeshi_are-flat-7) | -65.4 ps on 14 endpoints: `mac_tx_tready` into the port registers' clock gate at the 460 ps budget, and `mac_rx_tdata` inputs on the moved pins (worst -15.8 ps) (chambeshi_are_eco-8) |
| hold at SS and FF | slack 0 or more | +4.2 ps (are_slice-signoff-10) | +5.0 ps, both modes (chambeshi_are-signoff-20); +4.2 ps flat | +5.0 ps, both modes (chambeshi_are_eco-8) |
| core skew across the hierarchy | 100 ps |  | 95.0 ps at SS, 66.9 ps at FF (chambeshi_are-flat-7) | as the base (tree frozen) |
| boundary skew, top to slice port registers | 25 ps |  | missed at SS: 46.3 ps, at every slice; 20.6 ps at FF (chambeshi_are-flat-7) | as the base |
| port skew, registers on port paths | 5% of the period (44.4 ps) of their mean | met (are_slice-signoff-9) | 37.8 ps at SS (chambeshi_are-signoff-20) | 36.5 ps at SS (chambeshi_are_eco-8) |
| SLVT share | at most 25% of cells | 14.6% (route-10) | 12.0% (route-30) |  |
| slice utilization | 52% | 52.21% of the frozen outline at the floorplan, 56.28% routed (route-10) |  |  |
| top channels | at most 10 um |  | 2.04 um (route-30) | as the base |
| routing | slice M6, top M7, power M8 and M9 | M2 to M6, clean (are_slice-signoff-9) | clean (chambeshi_are-signoff-20); the router's items against the die's notch, which no wire mends, are not counted | not run (chambeshi_are_eco-8) |
| slew | 0.32 ns | met, worst 0.293 ns (are_slice-signoff-9) | met (chambeshi_are-signoff-20) | met (chambeshi_are_eco-8) |
| static IR drop | 3% per rail (1% slice, 2% top) | 0.71% on each rail (are_slice-signoff-9) | at most 1.21% on either rail (chambeshi_are-signoff-20) |  |
| DRC, LVS | no class of error beyond a stock block's | pass (are_slice-signoff-9) | pass, DRC on the 958 windows drawn of 4,788 (chambeshi_are-signoff-20) | LVS passes; DRC not run (chambeshi_are_eco-8) |
| equivalence to the RTL | proved | proved (are_slice-signoff-9) | proved (chambeshi_are-signoff-20) | the routed netlist matches the RTL (sign-off's rtl check, chambeshi_are_eco-8); equiv not run |
| ECO reach | at most 10% of the top's instances touched |  |  | 1,085 of 109,942 instances (0.99%): 600 added, 485 resized (chambeshi_are_eco-8) |
| sustained rate | 2.0 cycles a block at most |  | 2.0000 in every rate run, `mac_tx` busy in every cycle of each window: `workload` (replies at 128 cycles, the figure sign-off reads; chambeshi_are-signoff-20's bench), `workload_spread` (replies out of order), `workload_refill` with replies at 110, 124, 127 and 128 cycles, DMA delays of 0, 2 and 5, `BATCH`/`WATERMARK` 4/4, 6/6 and 2/4; `workload_stall` and `workload_refill +stall` idle only in the 64-cycle stall (monitored bench, commit 6ebc038) |  |
| latency, capture to capture | 4 + 6 + 4 cycles; 14 at the ports for slices 0 and 1, 13 for 2 to 7 | 6 in the slice (port monitor) | 14 and 13 cycles (testbench `latency`) |  |
| retransmission | `RETRY_TIMEOUT` + 14 cycles between copies on `mac_tx`, none while a copy is inside |  | exactly 114 at 100 (`faults`); no pile-up across stalls of 3,000 and 10,240 cycles |  |
| size | top at most 57,000 cells | 28,504 synthesized | 46,258 synthesized (chambeshi_are-signoff-20) |  |
| coverage, mutants | 90% of lines and branches; 85% of 30, 70% of 20 | pass (are_slice-signoff-9) | pass (chambeshi_are-signoff-20) |  |
| power |  | 57.84 mW (are_slice-signoff-10) | 564.2 mW (chambeshi_are-signoff-20) |  |

## Closed and open

Closed: the slice (are_slice-signoff-10, SIGNOFF PASS, with the present
bench: bench, gatesim, coverage and mutants pass) and the base top on the
present RTL (chambeshi_are-signoff-20 on route-30, SIGNOFF PASS). Flat
timing of route-30 meets setup, hold and core skew. At RTL, every rate run
keeps `mac_tx` busy in every cycle of its window (runs/bench-checks.rst).
The interface and integration notes state the AHB-Lite reset behaviour, the
batch request's hold, the STATUS bits, CONTROL writes while running or in
reset, the start after `STATUS.idle`, the wait for the priming and the
shortest reset. The monitored bench passes all 25 runs, and CI is green on
a fresh clone of 6787e33 with an empty HOME; the commits after it change documents, run records and the wording of one pending row only.

Open, each with its figure and run in signoff/pending where sign-off has one:

- The ECO revision (chambeshi_are_eco-8, on route-30): setup -65.4 ps at
  SS on 14 endpoints: `mac_tx_tready` into the port registers' clock gate at the
  460 ps budget (eco-5 on route-26 missed there by 76.4 ps), and
  `mac_rx_tdata` inputs into the receive path's first registers on the
  moved pins, up to -15.8 ps, which the ECO's own session read as met. A
  base whose gated branch under that gate is shallower, or whose gate is
  cloned nearer its leaves, is the next attempt at the gate; a second
  sizing round on sign-off's extraction of the revision, at the inputs.
  Its clocks (port skew 36.5 ps), LVS, frozen, rtl and electrical checks
  pass; routing, DRC, IR and the other checks were not run on it.
- Boundary skew (chambeshi_are-flat-7, route-30): 46.3 ps at SS against 25
  ps, at every slice; met at FF (20.6 ps). The flat check also fails on
  150 drivers that it counts as loaded without parasitics (the unread
  AHB-Lite inputs and tie outputs).
- A whole `make signoff` in one session, and release 1.0.
- Weaknesses: mutant survivors 102 (unobservable only at the specified
  clock ratio) and 107 (`rtl/are_top_arbiter.sv:100`, proved equivalent
  by `make wb-room-proof`) of the top's draw; no run measures the rate
  with sparse streams or bounds the time from a start to the first request
  (doc/interface.rst, "Starting and stopping"); the region check reads 97%
  at the spine beside slices 5 and 1, where only the knot stage closes the
  route; setup at SS meets by only +0.2 ps in sign-off
  (`ingest_tdata[510]` into `u_ingest.in_data[510]`).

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
its time. It runs outside CI and has not run end to end. `make layouts`
runs every ECO stage that the present layouts used: the threshold ECO, the
slew ECO (`make electrical-slice`, `make electrical-top`), the top's hold
stage, its second ECO pass on a fresh extraction (`make trim-top`: slew,
port skew, threshold swaps, hold with the release of hold cells on failing
setup paths, and hold in scan shift mode) and its knot stage (`make
knots-top`). `make trim-top` writes the DEF of its database and makes its
extraction with a slack run of its own, or takes one given with
`TOP_POST_ECO_REUSE=1`; run again after `make knots-top`, it starts from
its kept input. `make reroute-top` (flow/chambeshi_are/reroute_opens.tcl)
is in the tree and outside `make layouts`: the present layouts do not need
it. It runs at commit 7ed1010, on route-5's database, and has not run on a
later layout. No sign-off item
is pending with a 'tool:' reason.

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
