// Offer and grant arbiter over the eight slices
// An offer waits in a pending bit until it is granted, round robin at packet
// boundaries. A grant reserves room for the packet's beats behind the output
// port, and the room comes back as beats leave it. After a two-beat grant the
// next grant skips one cycle, so the beats of consecutive packets follow each
// other at the slice ports without a gap and without overlap.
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
  output logic [7:0] source,
  output logic       busy
);

  logic [7:0] pending;
  logic [7:0] single;
  logic [2:0] last;
  logic [2:0] chosen;
  logic       any_pending;
  logic       two_beats;
  logic [3:0] reserved;
  logic [3:0] needed;
  logic       hold;
  logic       grant_now;
  logic [7:0] grant_vector;
  logic [7:0] grant_delayed;
  logic       two_delayed;
  logic       second;

  // Round robin choice
  always_comb begin
    chosen = last;
    any_pending = 1'b0;
    for (int step = 8; step >= 1; step--) begin
      if (pending[3'(last + 3'(step))]) begin
        chosen = 3'(last + 3'(step));
        any_pending = 1'b1;
      end
    end
  end

  assign two_beats = !single[chosen];
  assign needed = two_beats ? 4'd2 : 4'd1;
  assign grant_now = run && any_pending && !hold && reserved + needed <= 4'(SLOTS);

  always_comb begin
    grant_vector = '0;
    grant_vector[chosen] = grant_now;
  end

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
      last <= 3'd7;
      reserved <= '0;
    end else begin
      grant <= grant_vector;
      hold <= grant_now && two_beats;
      if (grant_now) begin
        last <= chosen;
      end
      reserved <= reserved + (grant_now ? needed : 4'd0) - (beat_sent ? 4'd1 : 4'd0);
    end
  end

  // Source of the beats at the slice ports, two and three cycles after a grant
  always_ff @(posedge clk) begin
    if (core_reset) begin
      grant_delayed <= '0;
      two_delayed <= 1'b0;
      source <= '0;
      second <= 1'b0;
    end else begin
      grant_delayed <= grant;
      two_delayed <= hold;
      if (grant_delayed != '0) begin
        source <= grant_delayed;
        second <= two_delayed;
      end else if (second) begin
        second <= 1'b0;
      end else begin
        source <= '0;
      end
    end
  end

  assign busy = reserved != '0;

endmodule
