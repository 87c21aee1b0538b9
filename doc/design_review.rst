Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and who had only the requirements and the plan. Each finding below came with a
failing case. The plan and this specification carry every fix. The right-hand
column names the testbench run (``+test=NAME`` of tb/are_tb.sv), model check
(formal/) or layout run that covers it. A second set of cases (S1 to S6) was
found later by reading the plan; each is handled the same way. The changes of
the first full pass (a wider spine, no port band, SRAM clock buffers, the
tree builder's top clock, hold repair on global routes, the top's scan order)
were reviewed the same way, and gave T1 to T10; the sign-off runs of the
trunk layouts gave T11 to T13. Most of them are open and stand in
signoff/pending; their fixes are the next pass's work.

The spine and merge revision (doc/merge_plan.rst) was reviewed the same way
before its RTL, by two reviewers given only the requirements and that plan.
Their 21 findings (A1 to A11, B1 to B10) and the fix of each stand in the
plan's own review table, with the test or layout run that is to cover it.
The high and medium ones are M1 to M7 below. M8 came later, from the
synthesis and floorplan of the revision's first slice. The rows say which
runs on the revision's RTL cover them so far.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A 4-block batch is 8 fill beats in 8 cycles; a two-beat transmit read in
       that window needs 10 accesses in 9 cycles, and a beat is lost
     - blocker
     - fills have priority; transmit reads into a two-beat staging register in
       free cycles known from ``fill_early``; offer only a block sure to be
       staged; polling interleaved by slice
     - ``fill_burst``, ``workload``; formal/slice_pipeline.m (partial runs)
   * - R2
     - Worker A's block 0 is zero, so A's head is 2; B sends block 0; the switch
       adds A's block 2 into index 0
     - blocker
     - the expected index starts at 0 and the match rule holds in every round
     - ``sparse``; formal/round_protocol.m
   * - R3
     - receive writes win the port, so write-back runs at 2.2 cycles a block
       and transmit follows
     - major
     - a result's two reads start only where no reply write can meet them,
       so both rows are staged by the earliest grant; grants issued ahead
     - ``workload`` (``cycles_per_block``)
   * - R4
     - index, scale and final flag are 33 bits in a 32-bit word
     - major
     - the final is a separate marker word with the all-ones index
     - ``stream_end``
   * - R5
     - a 10-block stream in batches of 4 leaves 2 credits unreturned each stream
     - major
     - every batch ends with ``tlast``, which refunds undelivered credits;
       no polling after the final block
     - ``stream_end``
   * - R6
     - the switch answers a retransmission from its shadow copy; the second
       reply takes the next round's slot
     - blocker
     - accept only a reply whose aggregator id, index and round sequence match;
       drop and count the rest on the first beat
     - ``faults``; formal/round_protocol.m
   * - R7
     - ``rst_n`` falls mid-batch; second beats arrive as first beats afterwards
     - blocker
     - the engine leaves core reset stopped with a sticky bit; ingest is
       discarded until the next start; integration notes require the DMA and
       packet builder to be drained and the job aborted on the switch
     - ``core_reset``
   * - R8
     - ``hresetn`` falls while the core samples the configuration handshake
     - major
     - the core's capture register is not cleared by ``hresetn``; the
       synchronized ``hclk`` reset stops the units and blocks captures
     - ``ahb_reset``
   * - R9
     - the aggregator base is rewritten while rounds are in flight; at N = 20 a
       batch of 8 never fits
     - major
     - configuration writes only while stopped and idle, ERROR otherwise;
       batch and watermark checked against the built depth; capability register
     - ``config``
   * - R10
     - a gated unit gets no edge during a synchronous reset; a chain from
       ``hclk`` to ``clk`` flops drops a bit
     - major
     - clock gates forced on during reset and ``test_mode``; lockup latch at each
       change of clock domain in a chain; ``shift`` times both clocks as one
     - ``latency`` (reset with gates idle); scan shift simulation and
       ``shift`` timing (first full layout pass, not run yet)
   * - R11
     - with 100 ps of skew, about 9,600 boundary bits need two hold cells each
     - major
     - 25 ps skew budget between the spine's boundary registers and the slice's
       port registers, from the same trunk tap
     - flat hold at FF and the skew script (first full layout pass, not run
       yet)
   * - R12
     - ``cells`` read as the planned size would pass a slice three times too big
     - none
     - no change: ``cells`` is a ceiling at twice each level's estimate; the
       planned sizes stand in the specification and the outline joins the limits
       at RTL freeze
     - first synthesis cell count (runs/)
   * - S1
     - a second batch requested past a stream's end has no beat and no
       ``tlast``, so its credits never return and the next stream hangs
     - blocker
     - one outstanding batch per unit, polled again only after its ``tlast``;
       every batch carries at least one block
     - ``stream_end`` (a stream of exactly one batch, then a second job)
   * - S2
     - a batch equal to the depth, or a watermark of 1, deadlocks a unit that
       needs its next index
     - major
     - ``BATCH`` at most B - 1 and ``WATERMARK`` at least 2, ERROR otherwise
     - ``config`` (both limits)
   * - S3
     - after a core reset, the rest of an old batch is filed as new data
     - blocker
     - all ingest is discarded while stopped; the host starts again only after
       the DMA has drained
     - ``core_reset``
   * - S4
     - after an ``hclk`` reset alone, units stopped mid-round are neither idle
       nor emptied
     - major
     - every stop (write of 0, core reset, AHB reset) finishes granted packets,
       empties every unit and restores credits, then reports idle
     - ``ahb_reset``
   * - S5
     - polling unit s + 8k sends 16 batches in a row to one slice
     - major
     - poll unit s * N + k, stepping s before k
     - ``fill_burst`` (request order)
   * - S6
     - at N = 20 one result slot per unit breaks the 6-cycle bound
     - major
     - a shared free list of 32 result slots, one reserved before each request
     - ``backpressure`` and ``latency``
   * - T1
     - the boundary path at FF (60 ps of data, 23 ps of hold) loses 17 to 20 ps
       more to 5% derate on the clock branches that the two registers do not
       share (the slice's own 168 to 197 ps), so it misses hold by 8 to 11 ps
       with the 25 ps skew budget met
     - major
     - open: the budget is to be restated with derate and common-path credit,
       and the branches split at the leaves (a tap at each slice's port edge
       that clocks both sides), or each boundary bit given a designed delay
       cell counted in setup
     - chambeshi_are-route-2 (34,568 hold buffers); flat timing
   * - T2
     - the tree builder's top clock put the top's registers 117 ps apart and up
       to 106 ps from the slices' registers, against 100 ps and 25 ps
     - major
     - open: the planned trunk with one tap a slice, and a skew report before
       global routing; signoff/pending ``top_clock_trunk``
     - chambeshi_are-route-2; flat timing
   * - T3
     - a register at each slice's port edge ahead of the merges, as
       chambeshi_are-route-2 first proposed, makes slice to ``mac_tx`` five
       cycles against the bound of four; the failing merge paths are short
       (26 um at -867.7 ps), so their delay is hold padding, not wire
     - major
     - the record is corrected: skew first (T1, T2), and the one-cycle merge
       kept within the latency bounds
     - chambeshi_are-route-2
   * - T4
     - 2,379 slice ports on 102.6 um are 23.2 pins a um on M4 and M6, 85% of
       those layers' routing tracks after the global router's reserve, however
       wide the spine; the worst overflow and most detailed-routing faults lie
       along the west stack's port edges
     - major
     - open: fewer pins a slice (narrower fill and write-back buses, with the
       port schedule of R1 done again), M4 and M6 kept for port wires near the
       edge, and a pin-per-track count in the floorplan's derivation
     - chambeshi_are-route-3
   * - T5
     - a port register 54 ps early at SS and 29 ps late at FF against the mean
       (are_slice-route-1): one corner's balance does not hold at the other
     - minor
     - small leaf clusters in the slice; skew to be reported at both corners
       at the boundary
     - are_slice-route-1, flat timing
   * - T6
     - hold repair on global routes gave hold of -45 to -51 ps in two runs and
       passed only after a threshold ECO in a third; the top used the timing
       view of an older slice layout
     - minor
     - hold may take setup on global routes, an ECO reads sign-off's own
       extraction, and the slice's views are written again from the layout
       after its ECO before the top's sign-off
     - are_slice-route-4 to -6, are_slice-signoff-1
   * - T7
     - with port registers placed freely, the wire inside the slice from a
       port to its register runs from 0 to 270 um, so the boundary derivation
       for registers "a few um" apart covers the nearest only
     - minor
     - open: the port budget is to be derived for the shortest and the longest
       wire in the slice
     - are_slice-route-6 (its last setup misses were such ports)
   * - T8
     - a synchronizer's two stages are snake neighbours, so every eighth flop
       puts them in different chains and the first stage drives a second load
     - minor
     - the stitch takes the second stage off the snake and puts it right
       behind its first stage (commit 85990e9); the layout of
       chambeshi_are-route-3 predates it and fails crossings on one pair
     - sign-off crossings on the next top layout
   * - T9
     - chains that enter through the top's flops drive slice 0's scan inputs
       from a top flop, which sign-off's comparison with the RTL reports as 8
       changed slice inputs (chambeshi_are-signoff-1), and an entry for
       inserted ports takes top-level ports only
     - minor
     - the chains run through the slices first and end on the top's flops,
       with the lockup latch on ``clk`` between the top's ``clk`` and
       ``hclk`` flops; only ``scan_out`` is rewired. This reverses the plan's
       order within a chain, which changes no test
     - scan shift simulation and sign-off rtl and equiv on the next top
       layout
   * - T10
     - with the top's tree about 850 ps deep at SS, the clock path that two
       consecutive scan flops do not share costs them hold margin at 5%
       derate: after the tree, 7,619 of 10,260 hold misses at FF were scan
       inputs, and repair added about 34,000 hold buffers
     - major
     - the stitch visits one clock branch after another (each clock gate's
       flops, then each square of ungated flops), so that consecutive flops
       share their clock down to the leaves
     - the next top layout's hold repair
   * - T11
     - the top's grid had one 1.6 um M9 strap a rail every 50 um, under
       its bumps, so each bump's current ran up to 25 um along one strap
       at sign-off's 0.4 ohm a square; the drop reached 3.88% and 3.89%
       against the top's 2%, worst over slices 0 and 7 in the die's corners
     - major
     - M9 straps of each rail every 10 um and M8 straps 2 um wide (the
       widest the rules allow), with the bumps where they were
       (flow/chambeshi_are/grid.tcl): 3.46% and 3.28% on route-7. Open:
       the rest lies in the slices' M6 pins between the top's M7 straps
       and where each slice's current is fed; M7 every 5.4 um over the
       slices read 1.92% and 1.77% on route-7's placement, but its straps at
       the slices' port edges blocked detailed routing (chambeshi_are-ir-1).
       The grid redrawn with M7 and M8 straps to the slices' feed nodes
       (commit 629fc27) reads at most 1.21% on route-29 and route-30, within 2%
     - chambeshi_are-signoff-2 (route-3); ir of chambeshi_are-signoff-5
       (route-7); chambeshi_are-ir-1; ir of chambeshi_are-signoff-19 and -20
       (route-29, route-30)
   * - T12
     - the flow times one mode at its own reading: the crossings between
       clk and hclk, which the functional SDC leaves without hold, missed
       shift mode's hold by up to 19.8 ps at FF, and ingest_tdata missed
       hold by 12.2 ps at FF where the flow had read it met
     - minor
     - in the layout only, the core-clock inputs may arrive 20 ps early and
       the crossings keep 25 ps over the capturing clock
       (``SDC_LAYOUT_MARGINS`` in constraints/chambeshi_are.func.sdc)
     - slack of chambeshi_are-signoff-3 (route-6) and -5 (route-7)
   * - T13
     - hold repair on the global routes may break setup (it reads setup
       60 to 130 ps worse there than sign-off does), and at the top it put
       0.22 ns of RVT delay cells on the worst setup path, which had 65 ps
       of hold slack at FF once extracted
     - minor
     - a threshold ECO on the routed top from sign-off's extraction
       (``make eco-top``): any combinational cell on a failing path may
       take a faster threshold if no endpoint's hold gets worse
     - chambeshi_are-signoff-6 (route-7 after its ECO)
   * - T14
     - the clock reaches every register about 900 ps after ``clk`` at SS
       (about 500 ps of trunk to each slice's pin and 400 ps inside it),
       so the 5% derates take about 90 ps from each path that starts or ends
       at a port: flat, 19 of the 20 worst setup paths start at a port,
       ``scan_in[7]`` into slice 0 at -173.8 ps
     - major
     - open as a finding: the trunk is as deep as before. Setup is met on
       route-30 (sign-off and +6.3 ps flat) by the spine revision's register
       stages and the threshold ECOs, not by a shallower trunk
     - chambeshi_are-flat-3 (route-7 after its ECO); sign-off slack;
       chambeshi_are-signoff-20 and chambeshi_are-flat-7 (route-30)
   * - T15
     - the top's grid draws M6 taller than 640 nm at the 5.4 um pitch of
       its M7 straps over the slices (M6.W.2, 2,587 markers), and its via
       stacks break V6 spacing and V7 enclosure by M7 (390 and 804)
     - major
     - a cut pitch of the grid's own for the M6 to M7 and M7 to M8
       connections (flow/chambeshi_are/grid.tcl); DRC passes on route-29 and
       route-30 on the 958 windows that sign-off draws of 4,788
     - chambeshi_are-signoff-9 (route-9 after its ECO, DRC); DRC of
       chambeshi_are-signoff-19 and -20 (route-29, route-30)
   * - T16
     - the rebuilt top misses hold by up to 9.3 ps at SS and 6.5 ps at FF
       on 11 input ports straight into their first registers
       (``writeback_tready``, ``ingest_tdata``), which route-7 met: the
       threshold ECO protects hold only on the paths it swaps
     - minor
     - a hold ECO stage on the routed database (``make hold-top``, a delay
       cell at each failing register's input): 39 cells on route-10, hold
       met at SS, TT and FF in both modes
     - chambeshi_are-signoff-11 (route-10 after its ECO and hold stage)
   * - T17
     - the 2,587 M6.W.2 markers of chambeshi_are-signoff-9 lie in the
       spine, where the M5 to M8 via stacks at the crossings of M5 and M8
       straps draw M6 pads 1.93 um tall, not over the slices as T15 says;
       the pads also take 37% of the spine's M6 tracks
     - major
     - stacks of at most seven cuts a column (flow/chambeshi_are/grid.tcl);
       no M6.W.2 marker on route-29 or route-30 in the windows drawn
     - chambeshi_are-signoff-9 markers read again by location; DRC of
       chambeshi_are-signoff-19 and -20 (route-29, route-30)
   * - T18
     - the slice has 2,367 ports at 12 units, not the 2,379 given for T4,
       which is the count at 16 units
     - minor
     - figure corrected in the merge plan
     - doc/merge_plan.rst, port count from the RTL
   * - M1
     - reply to next request took 7 cycles in the slice under the plan's
       first draft, counted capture to capture like the port segments,
       against 6 (A1)
     - blocker
     - the arbiter grants from the offer wires in the cycle they arrive;
       every latency counted capture to capture (4, 6, 4)
     - ``latency`` on the RTL of commits 7198b10 and 39d35bd: 14 cycles at
       the ports for slices 0 and 1, 13 for slices 2 to 7; to come: latency
       monitor at every slice port
   * - M2
     - the spine's supply counted the 25 um strips at the port edges that
       the plan kept free of buses: the south spine's buses needed 106% of
       the corridor's tracks (A2, B5)
     - blocker
     - buses may use M3, M5 and M7 in the strips, each strip at most 70%;
       every row recounted, busiest cut 69%; fallback a spine 20 um wider
     - region check after global routing (flow/chambeshi_are/region_check.tcl,
       seen to fail on its bad case): 21 of 24 regions over 70% on
       chambeshi_are-route-12, 13 with fanout buffers for the broadcasts
       (route-15); the foot's ring across the spine, the pairs' gates at
       their pins and ``A_N`` and ``W_N`` level with slice 2 brought the
       strips to 66% to 80% and the spine to 71% to 97% (route-20), which
       routed to 42 violations; the check's limit is now the whole supply
       for all wires, and the buses' 70% stays a planning figure
   * - M3
     - the hop from slice 0 to the north transmit register was 270 um
       against a reach of 251 um, and moving the register broke the next
       hop (A3, B3)
     - major
     - a second transmit register (A_Q) on every transmit path; slice port
       to mac_tx exactly 4 cycles
     - to come: hop report of the revision's placement, flat timing
   * - M4
     - chain selects taken from slice pins miss the slice-0 hop (B4)
     - major
     - registered selects in the top from the grant pipeline, eight copies
       a gate box
     - to come: select assertion at every slice output port
   * - M5
     - a write-back grant could take a mac_tx slot, and a lone transmitting
       slice could hold write-back off without limit, and a backlog capped
       write-back at 0.84 beats a cycle (A4, B1, B2)
     - major
     - arbitration rules T1, T2, W1, W2 of the plan (offer wire counts as
       outstanding, a 32-cycle write-back age, write-back beside two-beat
       transmit grants), with one transmit offer a slice
     - ``workload_stall`` on the RTL of commits 7198b10 and 39d35bd:
       ``mac_tx`` idle only in its stall; slice pipeline model
       (``pipeline_no_t1``, ``pipeline_no_w1``, ``pipeline_no_t2``,
       ``pipeline_no_w2`` caught); to come: ``shared_port``
   * - M6
     - a stop could drop a granted second offer, losing ring credits or a
       block (B6)
     - major
     - no offer is withdrawn; a stop grants and sends every held offer. A
       slice now holds one transmit offer, so no second offer is left, and
       the rule stays for the one it holds
     - slice pipeline model with the arbiter (``pipeline_stop``,
       ``pipeline_port``, ``pipeline_withdraw_at_stop`` and
       ``pipeline_top_clears_at_stop`` caught); to come:
       ``stop_with_offers``
   * - M7
     - the lost-slot criterion counted slots no design can use, and the
       workload ran replies at 96 to 104 cycles rather than the specified
       128 (B7, B8, B9)
     - major
     - lost slots counted by cause; workload runs at exactly 128 cycles and
       spread to 128; the rate printed to four decimals
     - monitored bench at commit 6ebc038: ``workload``, ``workload_spread``
       and ``workload_refill`` (with replies at 110 to 128 cycles, DMA
       delays of 0 to 5, two other refill settings and a stall) find
       ``mac_tx`` busy in every cycle of their windows, 0 lost slots of any
       cause; every rate run fails on an idle cycle
   * - M8
     - the plan's slice, with two transmit offers (a second staging pair of
       1,024 flops) and an output register (586), synthesized to 30,695
       cells and 10,347 registers and needed a core 283.068 um wide at 52%,
       a die of 29,264 um2, against the 27,930 um2 that the slice's locked
       limits allow for the outline frozen at the RTL freeze (272.214 by
       102.600 um); the plan's 11 um longer slice overlooked that limit
     - blocker
     - one transmit offer a slice and one pending offer a slice in the top's
       arbiters; no output register, ``out_*`` one AND-OR of the launch
       registers under selects loaded at the launch edge; the slice of
       commit 7198b10 fills the frozen core to 52.27% (29,190 cells, 8,793
       registers, 14,082.8 um2); with the units primed before transmission
       starts, one offer a slice keeps the rate (M7)
     - the floorplan's outline check (flow/are_slice/outline.tcl), seen to
       stop on the two-offer netlist (54.48% of the frozen core), and
       sign-off's ``die_area_um2`` goal, passed by are_slice-signoff-7; slice pipeline model (``pipeline_two_offers``,
       ``pipeline_offer_at_grant``, ``pipeline_select_at_capture`` caught)
