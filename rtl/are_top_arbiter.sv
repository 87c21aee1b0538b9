// Offer and grant arbiter of one outgoing stream over the eight slices
// A slice's offer can be granted at the edge after its pulse, from the offer
// wire, or later from the offers held here, round robin over the slices and
// in each slice in the order of its offers. A grant reserves room for the
// packet's beats behind the output port, and the room comes back as beats
// leave. After a two-beat grant the next grant skips one cycle. Both streams
// share each slice's output port, so each arbiter also keeps out of the other
// one's beats by the rules below, the transmit arbiter deciding first.
// Offers are never withdrawn, and a stop leaves every held offer to be
// granted.
module are_top_arbiter #(
  parameter int SLOTS = 10,
  parameter bit WRITEBACK = 1'b0
) (
  input  logic       clk,
  input  logic       core_reset,
  input  logic [7:0] offer,
  input  logic [7:0] offer_single,
  input  logic       beat_sent,
  output logic [7:0] grant,
  output logic [7:0] pass,
  output logic [7:0] pass_two,
  output logic       busy,

  // Shared with the other stream's arbiter
  output logic [7:0] decision,
  output logic       decision_two,
  output logic [7:0] granted_two,
  output logic [7:0] holding,
  output logic [7:0] remaining,
  output logic [7:0] aged,
  output logic       room_two,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] other_grant,
  input  logic [7:0] other_decision,
  input  logic       other_decision_two,
  input  logic [7:0] other_granted_two,
  input  logic [7:0] other_holding,
  input  logic [7:0] other_remaining,
  input  logic [7:0] other_aged,
  input  logic       other_room_two
  // verilator lint_on UNUSEDSIGNAL
);

  // Age of a write-back offer at which transmit gives way to it
  localparam int AGE_LIMIT = 32;

  logic [7:0] blocked;
  logic [7:0] candidates_all;
  logic [7:0] after_last;
  logic [7:0] later;
  logic [7:0] candidates;
  logic [7:0] chosen;
  logic [7:0] candidate_below;
  logic [7:0] oldest_single;
  logic       two_beats;
  logic [3:0] reserved;
  logic [3:0] kept;
  logic       hold;
  logic       room;
  logic       grant_now;

  // Offers held, up to two a slice, each with its one-beat flag, oldest
  // first
  logic [7:0][1:0] held;
  logic [7:0]      first_single;
  logic [7:0]      second_single;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      holding[s] = held[s] != '0 || offer[s];
      oldest_single[s] = held[s] != '0 ? first_single[s] : offer_single[s];
    end
  end

  // Round robin choice
  // after_last marks the slices after the last granted one. The lowest
  // candidate among them wins, else the lowest candidate of all.
  assign candidates_all = holding & ~blocked;
  assign later = candidates_all & after_last;
  assign candidates = later != '0 ? later : candidates_all;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      candidate_below[s] = 1'b0;
      for (int t = 0; t < s; t++) begin
        candidate_below[s] = candidate_below[s] | candidates[t];
      end
      chosen[s] = candidates[s] && !candidate_below[s];
    end
  end

  // Room, against constants so that it does not wait for the choice
  assign two_beats = (chosen & ~oldest_single) != '0;
  assign room = two_beats ? reserved <= 4'(SLOTS - 2) : reserved <= 4'(SLOTS - 1);
  assign grant_now = candidates_all != '0 && !hold && room;
  assign decision = grant_now ? chosen : '0;
  assign decision_two = grant_now && two_beats;
  assign kept = beat_sent ? reserved - 4'd1 : reserved;
  assign room_two = reserved <= 4'(SLOTS - 2);

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      remaining[s] = 2'(held[s]) + 2'(offer[s]) - 2'(decision[s]) != '0;
    end
  end

  // Offer queues
  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        held[s] <= held[s] + 2'(offer[s]) - 2'(decision[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (decision[s]) begin
        first_single[s] <= held[s] == 2'd2 ? second_single[s] : offer_single[s];
      end else if (held[s] == 2'd0) begin
        first_single[s] <= offer_single[s];
      end
      if (!decision[s] && held[s] == 2'd1) begin
        second_single[s] <= offer_single[s];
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
    end else begin
      grant <= decision;
      pass <= grant;
      pass_two <= granted_two;
      granted_two <= decision_two ? decision : '0;
      hold <= decision_two;
      if (grant_now) begin
        after_last <= candidate_below;
      end
      if (!grant_now) begin
        reserved <= kept;
      end else if (two_beats) begin
        reserved <= kept + 4'd2;
      end else begin
        reserved <= kept + 4'd1;
      end
    end
  end

  assign busy = reserved != '0 || held != '0;

  if (WRITEBACK) begin : g_writeback
    // Write-back offer ages, counted from the cycle of the offer's pulse
    logic [7:0][5:0] age;
    logic [7:0]      aged_next;
    logic            room_two_after;
    logic [7:0]      transmit_next;
    logic [7:0]      others_next;
    logic [7:0]      same_cycle;
    logic [7:0]      keeps_transmit;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        age <= '0;
      end else begin
        for (int s = 0; s < 8; s++) begin
          if (decision[s] || !holding[s]) begin
            age[s] <= '0;
          end else if (age[s] != 6'(AGE_LIMIT)) begin
            age[s] <= age[s] + 6'd1;
          end
        end
      end
    end

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        aged[s] = age[s] == 6'(AGE_LIMIT);
        aged_next[s] = age[s] >= 6'(AGE_LIMIT - 1) && held[s] != '0;
      end
    end

    // Room for two more beats in the next cycle, if this one grants two
    assign room_two_after = kept <= 4'(SLOTS - 4);

    // W1: not the slice that transmit grants now, or granted two beats at
    // the last edge.
    // W2: not a slice that holds a transmit offer, unless transmit grants
    // two beats now, another slice keeps a transmit offer that transmit can
    // grant at the next edge (where T1 cannot stop it and T2 will not), or
    // the slice's own write-back offer has aged.
    assign transmit_next = other_remaining & ~(aged_next & {8{room_two_after}});

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        others_next[s] = (transmit_next & ~(8'd1 << s)) != '0;
      end
    end

    assign same_cycle = other_decision | other_granted_two;
    assign keeps_transmit = other_holding & ~{8{other_decision_two}} & ~others_next & ~aged;
    assign blocked = same_cycle | keeps_transmit;
  end else begin : g_transmit
    // T1: not a slice that write-back granted at the last edge.
    // T2: not a slice whose write-back offer has aged, while write-back has
    // room for its two beats.
    assign aged = '0;
    assign blocked = other_grant | (other_aged & {8{other_room_two}});
  end

  // Checks
  // A grant answers an offer that is held or arriving, and a slice never
  // holds more than two transmit offers or one write-back offer
  for (genvar s = 0; s < 8; s++) begin : g_check
    grant_held : assert property (@(posedge clk) disable iff (core_reset) decision[s] |-> holding[s]);
    offers_held : assert property (@(posedge clk) disable iff (core_reset)
      2'(held[s]) + 2'(offer[s]) <= (WRITEBACK ? 2'd1 : 2'd2));
  end

endmodule
