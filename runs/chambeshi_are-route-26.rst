chambeshi_are-route-26: route-25 with the second ECO pass and the knot stage
==========================================================================

Route-25 is route-24's full route (layout of commit c863589) with the
threshold ECO, and the slew ECO and hold stage routed in 12 passes (commit
c3d38ad). Route-26 adds the two stages that ``make layouts-top`` now runs
after the hold stage, at commit 0ebbb31:

- ``make trim-top``: four sessions on sign-off's extraction of route-25
  (``-D work=build/flow/chambeshi_are_r25 --only slack,electrical,lvs``,
  taken with ``TOP_POST_ECO_REUSE=1``): the slew ECO again, the port skew
  ECO, threshold swaps and the hold stage;
- ``make knots-top``: the nets of the router's last shorts routed anew.

Figures in the table are the sessions' own readings of that extraction.
The whole sign-off of this layout, on its own extraction, is
chambeshi_are-signoff-17: SIGNOFF PASS, with setup +3.2 ps at another path
(``u_chain.tx_select_copy[40]`` into ``u_chain.a_s_beat[72]``) where the
sessions read +9.34 ps, hold +4.9 ps and port skew 31.9 ps.

.. list-table::
   :header-rows: 1

   * - step
     - what it did
     - reading after it
   * - route-25 (the input)
     - 
     - setup +9.34 ps, hold +7.61 ps (SS) and +5.55 ps (FF); 2 slew pins
       (0.349 and 0.345 ns against 0.32), latest port register 51.8 ps after
       the mean at SS (limit 44.4); 2 shorts between wires
   * - slew ECO, second pass
     - ``load_slew95161`` HB1xp67 from RVT to LVT, the driver of the one
       failing net; no wire moved
     - no slew pin over the limit
   * - port skew ECO
     - 22 leaf buffers of the transmit queue's output gate to SLVT, in two
       rounds
     - latest port register 38.0 ps after the mean at SS (mean 712.1 ps),
       22.7 ps at FF; setup -7.29 ps at the mac_tx port registers
   * - threshold swaps
     - 205 cells on the 188 endpoints within 10 ps of a miss, most of them
       hold cells on the transmit ring's read into the port registers
     - setup +9.34 ps, hold +7.61 and +5.55 ps
   * - hold stage
     - no cell
     - 
   * - knot stage
     - the 4 nets of the 2 shorts routed again in one round (seed 7, 4
       threads)
     - no marker between wires; the notch's 2,254 items remain, which no
       wire mends and sign-off's routing check does not count

Tried and dropped on the way:

- A knot stage that padded and moved the cells within 0.6 um of each short
  and routed their nets again: 60 cells moved and 120 nets routed turned 2
  shorts into 32, and a second round grew to 343 cells; stopped. Routing
  only the shorted nets, from their kept global routes, closed both.
- The second slew pass with buffers: at the first pass's 20% margin it
  buffered 7 nets and left 10 shorts, which the knot stage took to 9 in a
  round; at no margin it routed 3 nets and left 14. The failing net then met
  the limit with its driver one threshold faster, and the pass now tries
  that first.
- Port skew by the whole gated branch at SLVT (every buffer under the gate):
  the port registers moved 58 ps, and setup fell to -49.0 ps at SS. The leaf
  buffers alone moved them 12 to 14 ps.
- For the ECO revision's clock-gate enable, the gate's delay line moved
  behind the gate (read without routing on route-25's extraction): the gate's
  clock pin then came 158 ps earlier and the enable's slack fell from +32.1
  to -119.5 ps in the base, so the line stays ahead of the gate.

A knot session left running from the trial with no margin wrote its own
result over ``6_final.odb`` four minutes after route-26's DEF and GDS were
written (7 shorts left on a layout whose slew pass had buffered 3 nets).
Sign-off reads the DEF and GDS, so it judged route-26; the database was
made again by the knot stage from route-26's kept input, at the same four
threads, and the DEF written from it is byte for byte route-26's; the
database's date was then set back to that DEF's, so that ``make views-top``
takes sign-off's extraction, which it uses only when newer. The ECO
revision's first build on this base (chambeshi_are_eco-4) had copied the
stray database, and its frozen check found 3 cells moved; it was built
again on the restored database (chambeshi_are_eco-5).

The picture is ``runs/chambeshi_are_routed.png`` as before; the cells that
these stages changed are too few to show at its scale.
