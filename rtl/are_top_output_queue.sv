// Output queue and port register of an outgoing stream
// Beats from the chain are written into a small ring, and the ring's head
// goes straight into the port register, which stands at the pins. Beats
// cannot be refused, so the arbiter grants only while the ring, the skid and
// the port register have room for every beat it has granted. The head leaves
// the ring whenever the skid is free, which registered state alone tells, and
// goes into the skid too when the port stalls, so the port ready acts only on
// the port register, the skid flag and the sent beat.
module are_top_output_queue #(
  parameter int WIDTH = 512,
  parameter int OUT_WIDTH = 512,
  parameter int DEPTH = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_mode,
  input  logic                 write_valid,
  input  logic [WIDTH-1:0]     write_data,
  output logic [WIDTH-1:0]     head,
  input  logic [OUT_WIDTH-1:0] head_value,
  output logic                 out_valid,
  output logic [OUT_WIDTH-1:0] out_data,
  input  logic                 out_ready,
  output logic                 beat_sent
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [DEPTH-1:0]            read_select;
  logic [COUNT_BITS-1:0]       count;
  logic                        filled;
  logic                        pop;
  logic                        skid_valid;
  logic                        skid_clock;
  logic [OUT_WIDTH-1:0]        skid_data;
  logic                        staged;
  logic                        advance;
  logic                        out_clock;
  logic [OUT_WIDTH-1:0]        out_data_n;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign filled = count != '0;
  assign pop = filled && !skid_valid;
  assign staged = skid_valid || filled;
  assign advance = !out_valid || out_ready;
  assign beat_sent = out_valid && out_ready;

  // Ring
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    are_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == POINTER_BITS'(i)),
      .force_on  (core_reset || test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + (write_valid ? COUNT_BITS'(1) : '0) - (pop ? COUNT_BITS'(1) : '0);
    end
  end

  // The read side keeps a one-hot select, so the ring's head is an AND-OR
  // of the entries with no decode in front.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_select[i]) begin
        head = head | entry[i];
      end
    end
  end

  // Skid register
  // It copies the head whenever it is free. The copy only counts as held
  // if the port register could not take the head in the same cycle.
  are_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (pop),
    .force_on  (core_reset || test_mode),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= staged && !advance;
    end
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= head_value;
  end

  // Port register
  // It holds the beat inverted and drives the pins true.
  are_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (staged && advance),
    .force_on  (core_reset || test_mode),
    .gated_clk (out_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= staged;
    end
  end

  always_ff @(posedge out_clock) begin
    out_data_n <= ~(skid_valid ? skid_data : head_value);
  end

  assign out_data = ~out_data_n;

  // Every beat written must have been granted room
  overflow : assert property (@(posedge clk) disable iff (core_reset) !(write_valid && count == COUNT_BITS'(DEPTH) && !pop));

  // The skid holds a beat only behind a stalled port register
  skid_behind_port : assert property (@(posedge clk) disable iff (core_reset) skid_valid |-> out_valid);

endmodule
