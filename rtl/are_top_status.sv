// Unit status and event counters
module are_top_status #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                             clk,
  input  logic                             core_reset,
  input  logic                             run,
  input  logic                             start_now,
  input  logic [8*UNITS_PER_SLICE-1:0]     cfg_unit_enable,

  input  logic [7:0][UNITS_PER_SLICE-1:0]  slice_done,
  input  logic [7:0][UNITS_PER_SLICE-1:0]  slice_error,
  input  logic [7:0]                       slice_idle,
  input  logic [7:0]                       slice_drop,
  input  logic [7:0]                       slice_retry,
  input  logic                             top_drop,
  input  logic                             zero_event,

  output logic [8*UNITS_PER_SLICE-1:0]     done_bits,
  output logic [8*UNITS_PER_SLICE-1:0]     error_bits,
  output logic                             status_done,
  output logic                             status_error,
  output logic                             slices_idle,
  output logic [31:0]                      dropped,
  output logic [31:0]                      zero_blocks,
  output logic [31:0]                      retransmits
);

  logic [7:0] idle_q;
  logic [7:0] drop_q;
  logic [7:0] retry_q;
  logic       top_drop_q;
  logic       zero_q;
  logic [3:0] drop_count;
  logic [3:0] retry_count;

  function automatic logic [3:0] ones(input logic [7:0] pulses);
    ones = '0;
    for (int s = 0; s < 8; s++) begin
      ones = ones + (pulses[s] ? 4'd1 : 4'd0);
    end
  endfunction

  // Slice status
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_bits <= '0;
      error_bits <= '0;
      idle_q <= '0;
      status_done <= 1'b0;
      status_error <= 1'b0;
      slices_idle <= 1'b0;
    end else begin
      done_bits <= slice_done;
      error_bits <= slice_error;
      idle_q <= slice_idle;
      status_done <= run && (done_bits | ~cfg_unit_enable) == '1;
      status_error <= error_bits != '0;
      slices_idle <= idle_q == '1;
    end
  end

  // Event pulses
  // Up to nine drops can come in one cycle, eight from the slices and one
  // from the steering, so they are counted first and added a cycle later.
  always_ff @(posedge clk) begin
    if (core_reset || start_now) begin
      drop_q <= '0;
      retry_q <= '0;
      top_drop_q <= 1'b0;
      zero_q <= 1'b0;
      drop_count <= '0;
      retry_count <= '0;
    end else begin
      drop_q <= slice_drop;
      retry_q <= slice_retry;
      top_drop_q <= top_drop;
      zero_q <= zero_event;
      drop_count <= ones(drop_q) + 4'(top_drop_q);
      retry_count <= ones(retry_q);
    end
  end

  // Counters
  are_top_counter u_dropped (
    .clk       (clk),
    .clear     (core_reset || start_now),
    .increment (drop_count),
    .count     (dropped)
  );

  are_top_counter u_zero_blocks (
    .clk       (clk),
    .clear     (core_reset || start_now),
    .increment ({3'd0, zero_q}),
    .count     (zero_blocks)
  );

  are_top_counter u_retransmits (
    .clk       (clk),
    .clear     (core_reset || start_now),
    .increment (retry_count),
    .count     (retransmits)
  );

endmodule
