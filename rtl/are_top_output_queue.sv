// Output queue and port register of an outgoing stream
// Beats from the slices are written into a small ring and leave through the
// port register. Beats cannot be refused, so the arbiter grants only while
// the ring and the port register have room for every beat it has granted.
// The port ready acts on the ring in the same cycle instead of going into a
// register first, because a transfer has to be seen at the edge where it
// happens.
module are_top_output_queue #(
  parameter int WIDTH = 512,
  parameter int DEPTH = 5
) (
  input  logic             clk,
  input  logic             core_reset_now,
  input  logic             core_reset,
  input  logic             test_mode,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             beat_sent
);

  logic             reset;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [2:0]       count;
  logic             advance;
  logic             pop;
  logic             out_clock;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]             head;

  assign reset = core_reset_now || core_reset;
  assign advance = !out_valid || out_ready;
  assign pop = advance && count != '0;
  assign beat_sent = out_valid && out_ready;

  // Ring
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    are_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == 3'(i)),
      .force_on  (core_reset || test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? '0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? '0 : read_pointer + 3'd1;
      end
      count <= count + (write_valid ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
    end
  end

  // Port register
  are_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (pop),
    .force_on  (core_reset || test_mode),
    .gated_clk (out_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= count != '0;
    end
  end

  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_pointer == 3'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge out_clock) begin
    out_data <= head;
  end

  // Every beat written must have been granted room
  overflow : assert property (@(posedge clk) disable iff (reset) !(write_valid && count == 3'(DEPTH) && !pop));

endmodule
