// Merge of the slices' outgoing beats on the way to an output queue
// Each group of slices has its own register near its slices, loaded with the
// one beat that a slice of the group sends, and the valid group's beat goes
// on to the queue. The arbiter grants one slice at a time, so at most one
// slice sends in a cycle.
module are_top_merge #(
  parameter int         WIDTH = 512,
  parameter logic [7:0] NORTH = 8'b0000_0111
) (
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  test_mode,
  input  logic [7:0]            valid,
  input  logic [7:0][WIDTH-1:0] beat,
  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_beat
);

  localparam logic [7:0] SOUTH = ~NORTH;

  logic             north_send;
  logic             south_send;
  logic [WIDTH-1:0] north_pick;
  logic [WIDTH-1:0] south_pick;
  logic             north_clock;
  logic             south_clock;
  logic             north_valid;
  logic             south_valid;
  logic [WIDTH-1:0] north_beat;
  logic [WIDTH-1:0] south_beat;

  // Pick within each group
  always_comb begin
    north_pick = '0;
    south_pick = '0;
    for (int s = 0; s < 8; s++) begin
      if (NORTH[s] && valid[s]) begin
        north_pick = north_pick | beat[s];
      end
      if (SOUTH[s] && valid[s]) begin
        south_pick = south_pick | beat[s];
      end
    end
  end

  assign north_send = (valid & NORTH) != '0;
  assign south_send = (valid & SOUTH) != '0;

  // Group registers
  are_clock_gate u_north_gate (
    .clk       (clk),
    .enable    (north_send),
    .force_on  (core_reset || test_mode),
    .gated_clk (north_clock)
  );

  are_clock_gate u_south_gate (
    .clk       (clk),
    .enable    (south_send),
    .force_on  (core_reset || test_mode),
    .gated_clk (south_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      north_valid <= 1'b0;
      south_valid <= 1'b0;
    end else begin
      north_valid <= north_send;
      south_valid <= south_send;
    end
  end

  always_ff @(posedge north_clock) begin
    north_beat <= north_pick;
  end

  always_ff @(posedge south_clock) begin
    south_beat <= south_pick;
  end

  assign out_valid = north_valid || south_valid;
  assign out_beat = north_valid ? north_beat : south_beat;

  // One slice sends at a time
  one_sender : assert property (@(posedge clk) disable iff (core_reset) $onehot0(valid));

endmodule
