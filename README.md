# Chambeshi-ARE

Chambeshi-ARE is the sparse all-reduce engine of a 2x400GbE training SmartNIC.
It takes gradient blocks from the DMA engine, drops the all-zero ones, and runs
96 coordination units, each against one aggregator of the switch, so that one
128-byte block leaves every two cycles. It is built in ASAP7 for 1.125 GHz as
eight identical hardened slices (`are_slice`, 12 units and 7 SRAMs each) under
an L-shaped top (`chambeshi_are`).

![placed top level, run chambeshi_are-place-14](runs/chambeshi_are_placed.png)

The design is **not signed off**. This is the trial netlist: the whole design
at full size, synthesized and placed at both levels. Clock trees, routing,
GDS and the full sign-off come in the next pass.

## Targets and results

Figures come from the RTL and scripts of commit 0fa28f4, unchanged since; each
names the run that made it.
Timing at placement is the slow corner with 5% derates and 27 ps of setup
uncertainty under ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 888.8 ps at SS, 0.63 V, 100 C | placed WNS +33.5 ps, TNS 0 | runs/are_slice-place-7.rst |
| core clock, top | 888.8 ps | placed WNS -329.9 ps, TNS -8,251 ps | runs/chambeshi_are-place-14.rst |
| sustained rate | 2.0 cycles a block at most | 2.001 over 4,976 block requests | testbench `+test=workload` (sign-off bench check) |
| latency, reply on `mac_rx` to next request on `mac_tx` | 15 cycles (4 + 6 + 4 + 1) | 15 cycles | testbench `+test=latency` |
| slice size | about 26,000 cells (at most 52,000) | 29,442 cells at N = 12 | runs/sizing.rst |
| top size, own cells | about 19,000 (at most 38,000) | 64,143 synthesized, 44,239 without buffers and inverters | runs/chambeshi_are-place-14.rst |
| slice utilization | 52% | 51.9% at the floorplan, 54.0% placed | runs/are_slice-place-7.rst |
| top channels | at most 10 um | 2.04 um between stacked slices | runs/chambeshi_are-place-5.rst |
| SLVT share | at most 25% of cells | 9.4% (slice) | runs/are_slice-place-7.rst |
| routing layers | slice M6, top M7, power M8 and M9 | set in the flow; not routed yet | |
| hold at SS and FF, skew, IR drop, DRC, LVS | see doc/specification.rst | not run yet | |

## What is closed and what is open

Closed in this pass: the specification, interface and review table (doc/),
the reference model and testbench (12 runs, all passing), mutants in CI, the
RTL of both levels, constraints for both modes, the slice placed with timing
met under ideal clocks, the top floorplan with the slices abutting the spine,
and CI.

Open:

- The top's placed timing (WNS -329.9 ps) is short of the aim of -44 ps. The
  worst paths are local logic that placement spreads over the sparse spine and
  band (runs/chambeshi_are-place-14.rst).
- The sustained rate (2.001 cycles a block) is above the 2.0 goal. The idle
  cycles on `mac_tx` come from fill bursts that hold a slice's block queue
  port and from the slice's one outstanding offer, whose loop takes four
  cycles; a trial with two offers a slice removed them after start-up.
- The slice's global routing estimate overflows at the west edge of its port
  band (5.8% of the die above capacity, runs/are_slice-place-7.rst).
- Synthesis gives 29,442 cells a slice at the smallest accepted size, 13% over
  the planned 26,000. The top's own logic is 64,143 cells, 44,239 of them
  other than buffers and inverters, against the planned 19,000 and the ceiling
  of 38,000: most of it is 512-bit registers at the ports, on the spine, at
  each slice and in the output queues (runs/sizing.rst,
  runs/chambeshi_are-place-14.rst).
- The Murphi model of the slice pipeline (formal/) is checked in three partial
  runs, each within five minutes, never as a whole; formal/README.rst says what
  each leaves out. Its counterexample on a retransmission that would re-read a
  freed slot asks for the specification's retransmission rule to be restated
  and a testbench case; both are open.
- Not run yet: clock trees, routing, GDS, hold, skew, IR drop, DRC, LVS,
  coverage, gate-level simulation, the scan shift simulation and the whole
  sign-off at either level.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's
tests, the project's own checks with their bad inputs, `signoff run --only
lock,design,bench,mutants`, the slice through global placement with its
constraint, macro and supply checks, the equivalence proof of that netlist,
the floorplan check, and `signoff run --early` on both levels.

Other targets: `make place-slice`, `make place-top`, `make model` (the Murphi
models of formal/, outside CI).

Tools needed: the `signoff` command (the project's sign-off), the team's
synthesis, layout, simulation and equivalence tools (versions and the step each
runs in tools/README.rst), OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Verilator, Python 3 with pytest, and rumur for `make model`.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbench, SRAM and clock-gate simulation models |
| model/ | Python reference model and the generator of tests/cases/ |
| formal/ | Murphi models of the round protocol and the slice pipeline (three partial runs) |
| constraints/ | SDC of each level and mode |
| flow/ | floorplan, grid, placement and CI scripts of each level |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table (runs.csv), run records and layout pictures |
