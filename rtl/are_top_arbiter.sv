// Offer and grant arbiter over the eight slices
// An offer waits in a pending bit until it is granted, round robin at packet
// boundaries. A grant reserves room for the packet's beats behind the output
// port, and the room comes back as beats leave it. After a two-beat grant the
// next grant skips one cycle, so the beats of consecutive packets follow each
// other at the slice ports without a gap and without overlap, and at most one
// slice sends in any cycle.
module are_top_arbiter #(
  parameter int SLOTS = 6
) (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       run,
  input  logic [7:0] offer,
  input  logic [7:0] offer_single,
  input  logic       beat_sent,
  output logic [7:0] grant,
  output logic       busy
);

  logic [7:0] pending;
  logic [7:0] single;
  logic [7:0] after_last;
  logic [7:0] later;
  logic [7:0] candidates;
  logic [7:0] chosen;
  logic [7:0] candidate_below;
  logic       any_pending;
  logic       two_beats;
  logic [3:0] reserved;
  logic [3:0] kept;
  logic       hold;
  logic       room;
  logic       grant_now;
  logic [7:0] grant_vector;

  // Round robin choice
  // after_last marks the slices after the last granted one. The lowest
  // pending slice among them wins, else the lowest pending slice of all.
  assign later = pending & after_last;
  assign candidates = later != '0 ? later : pending;
  assign any_pending = pending != '0;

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
  assign two_beats = (chosen & ~single) != '0;
  assign room = two_beats ? reserved <= 4'(SLOTS - 2) : reserved <= 4'(SLOTS - 1);
  assign grant_now = run && any_pending && !hold && room;
  assign grant_vector = grant_now ? chosen : '0;
  assign kept = beat_sent ? reserved - 4'd1 : reserved;

  // Offers
  // An offer that arrives while the engine is stopped is ignored, because
  // the slice drops the offered packet when it sees the stop.
  always_ff @(posedge clk) begin
    if (core_reset || !run) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~grant_vector) | offer;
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
      hold <= 1'b0;
      after_last <= '0;
      reserved <= '0;
    end else begin
      grant <= grant_vector;
      hold <= grant_now && two_beats;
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

  assign busy = reserved != '0;

endmodule
