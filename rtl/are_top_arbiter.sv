// Offer and grant arbiter of one outgoing stream over the eight slices
// A slice's offer can be granted at the edge after its pulse, from the offer
// wire, or later from its pending bit here, round robin over the slices. A
// slice holds one offer at a time. A grant reserves room for the
// packet's beats behind the output port, and the room comes back as beats
// leave. After a two-beat grant the next grant skips one cycle. Both streams
// share each slice's output port, so each arbiter also keeps out of the other
// one's beats by the rules below, the transmit arbiter deciding first.
// Offers are never withdrawn, and a stop leaves every held offer to be
// granted. Nothing is granted while open is low.
module are_top_arbiter #(
  parameter int SLOTS = 10,
  parameter bit WRITEBACK = 1'b0
) (
  input  logic       clk,
  input  logic       core_reset,
  input  logic [7:0] offer,
  input  logic [7:0] offer_single,
  input  logic       beat_sent,
  input  logic       open,
  output logic [7:0] grant,
  output logic [7:0] pass,
  output logic [7:0] pass_two,
  output logic       busy,

  // Shared with the other stream's arbiter
  output logic [7:0] decision,
  output logic [7:0] granted_two,
  output logic [7:0] holding,
  output logic [7:0] oldest_single,
  output logic [7:0] aged,
  output logic       room_two,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] other_grant,
  input  logic [7:0] other_decision,
  input  logic [7:0] other_granted_two,
  input  logic [7:0] other_holding,
  input  logic [7:0] other_oldest_single,
  input  logic [7:0] other_aged,
  input  logic       other_room_two
  // verilator lint_on UNUSEDSIGNAL
);

  // Age of a write-back offer at which transmit gives way to it
  localparam int AGE_LIMIT = 32;

  function automatic logic [7:0] lower(input logic [7:0] slices);
    for (int s = 0; s < 8; s++) begin
      lower[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        lower[s] = lower[s] | slices[t];
      end
    end
  endfunction

  // Round robin: after_last marks the slices after the last granted one.
  // The lowest candidate among them wins, else the lowest candidate of all.
  function automatic logic [7:0] pick(input logic [7:0] candidates, input logic [7:0] after_last);
    logic [7:0] later;
    logic [7:0] first;
    later = candidates & after_last;
    first = later != '0 ? later : candidates;
    pick = first & ~lower(first);
  endfunction

  logic [7:0] after_last;
  logic [7:0] allowed;
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic [3:0] kept;
  logic       hold;
  logic       room_one;

  // Room for two more beats in the next cycle, if this one grants two. It
  // counts a beat that may leave the port in this cycle, so that the port's
  // ready does not reach the decision. Where that beat does not leave, W2
  // keeps write-back off a slice where it was not needed to.
  // verilator lint_off UNUSEDSIGNAL
  logic       room_three;
  // verilator lint_on UNUSEDSIGNAL

  logic       grant_now;
  logic       decision_two;

  // Pending offers, one a slice, each with its one-beat flag
  logic [7:0] pending;
  logic [7:0] single;

  assign holding = pending | offer;
  assign oldest_single = (pending & single) | (~pending & offer_single);

  // Room, against flags registered with the count of reserved beats, so
  // that it does not wait for the choice. A chosen slice without room for
  // its packet is not granted, and nothing is.
  assign allowed = (hold || !open) ? '0 : room_two ? '1 : room_one ? oldest_single : '0;

  assign grant_now = decision != '0;
  assign decision_two = (decision & ~oldest_single) != '0;
  assign kept = beat_sent ? reserved - 4'd1 : reserved;
  assign reserved_next = !grant_now ? kept : decision_two ? kept + 4'd2 : kept + 4'd1;

  // Pending offers
  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
    end else begin
      pending <= (pending | offer) & ~decision;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (offer[s]) begin
        single[s] <= offer_single[s];
      end
    end
  end

  // Grants and room
  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant <= '0;
      pass <= '0;
      pass_two <= '0;
      granted_two <= '0;
      hold <= 1'b0;
      after_last <= '0;
      reserved <= '0;
      room_one <= 1'b1;
      room_two <= 1'b1;
      room_three <= 1'b1;
    end else begin
      grant <= decision;
      pass <= grant;
      pass_two <= granted_two;
      granted_two <= decision & ~oldest_single;
      hold <= decision_two;
      if (grant_now) begin
        after_last <= lower(decision);
      end
      reserved <= reserved_next;
      room_one <= reserved_next <= 4'(SLOTS - 1);
      room_two <= reserved_next <= 4'(SLOTS - 2);
      room_three <= reserved_next <= 4'(SLOTS - 3);
    end
  end

  assign busy = reserved != '0 || pending != '0;

  if (WRITEBACK) begin : g_writeback
    // Write-back offer ages, counted from the cycle of the offer's pulse
    logic [7:0][5:0] age;
    logic [7:0]      aged_next;
    logic [8:0][7:0] outcome;
    logic            transmit_none;

    // aged is set once the age reaches the limit, aged_next a cycle ahead
    always_ff @(posedge clk) begin
      if (core_reset) begin
        age <= '0;
        aged <= '0;
        aged_next <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (decision[s] || !holding[s]) begin
            age[s] <= '0;
            aged[s] <= 1'b0;
            aged_next[s] <= 1'b0;
          end else if (age[s] != 6'(AGE_LIMIT)) begin
            age[s] <= age[s] + 6'd1;
            aged[s] <= age[s] == 6'(AGE_LIMIT - 1);
            aged_next[s] <= age[s] >= 6'(AGE_LIMIT - 2);
          end
        end
      end
    end

    // W1: not the slice that transmit grants now, or granted two beats at
    // the last edge.
    // W2: not a slice that holds a transmit offer, unless transmit grants
    // two beats now, another slice keeps a transmit offer that transmit can
    // grant at the next edge (where T1 cannot stop it and T2 will not), or
    // the slice's own write-back offer has aged.
    // The choice is made for each of the nine outcomes of the transmit
    // decision at once, and the one that transmit takes is then picked, so
    // that the two decisions do not add up in one cycle. Outcome 8 is no
    // transmit grant.
    for (genvar o = 0; o < 9; o++) begin : g_outcome
      logic [7:0] transmit;
      logic       transmit_two;
      logic [7:0] transmit_left;
      logic [7:0] transmit_next;
      logic [7:0] others_next;
      logic [7:0] blocked;

      assign transmit = o < 8 ? 8'd1 << o : '0;
      assign transmit_two = o < 8 && !other_oldest_single[o % 8];
      assign transmit_left = other_holding & ~transmit;
      assign transmit_next = transmit_left & ~(aged_next & {8{room_three}});

      always_comb begin
        for (int s = 0; s < 8; s++) begin
          others_next[s] = (transmit_next & ~(8'd1 << s)) != '0;
        end
      end

      assign blocked = transmit | other_granted_two
                       | (other_holding & ~{8{transmit_two}} & ~others_next & ~aged);
      assign outcome[o] = pick(holding & ~blocked, after_last) & allowed;
    end

    assign transmit_none = other_decision == '0;

    always_comb begin
      decision = transmit_none ? outcome[8] : '0;
      for (int t = 0; t < 8; t++) begin
        decision = decision | (other_decision[t] ? outcome[t] : '0);
      end
    end
  end else begin : g_transmit
    // T1: not a slice that write-back granted at the last edge.
    // T2: not a slice whose write-back offer has aged, while write-back has
    // room for its two beats.
    logic [7:0] blocked;

    assign aged = '0;
    assign blocked = other_grant | (other_aged & {8{other_room_two}});
    assign decision = pick(holding & ~blocked, after_last) & allowed;
  end

  // Checks
  // A grant answers an offer that is pending or arriving, and a slice never
  // offers while its offer is pending
  for (genvar s = 0; s < 8; s++) begin : g_check
    grant_held : assert property (@(posedge clk) disable iff (core_reset) decision[s] |-> holding[s]);
    one_offer : assert property (@(posedge clk) disable iff (core_reset) !(pending[s] && offer[s]));
  end

  one_grant : assert property (@(posedge clk) disable iff (core_reset) $onehot0(decision));

endmodule
