// Ingest, zero-detect scan and fill distribution
// Beat 0 of a block waits in the second stage until beat 1 is in the input
// register, where both are ORed. A nonzero block then leaves as two fill
// beats on the broadcast bus; an all-zero one is dropped, and leaves a marker
// beat if it was its unit's final block. The bus has three more stages after
// the decision, so fill_early can come straight from the decision and lead
// fill_valid by exactly two cycles at the slice.
module are_top_ingest #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         clk,
  input  logic                         core_reset_now,
  input  logic                         core_reset,
  input  logic                         test_mode,
  input  logic                         run,
  input  logic [8*UNITS_PER_SLICE-1:0] outstanding,

  input  logic [511:0]                 ingest_tdata,
  input  logic                         ingest_tvalid,
  output logic                         ingest_tready,
  input  logic                         ingest_tlast,
  input  logic [41:0]                  ingest_tuser,

  output logic                         file_event,
  output logic                         final_event,
  output logic                         last_event,
  output logic                         zero_event,
  output logic [7:0]                   event_unit,

  output logic [7:0]                   fill_early,
  output logic [7:0]                   fill_valid,
  output logic                         fill_first,
  output logic                         fill_marker,
  output logic                         fill_final,
  output logic [4:0]                   fill_unit,
  output logic [23:0]                  fill_index,
  output logic [7:0]                   fill_scale,
  output logic [511:0]                 fill_data,
  output logic                         busy
);

  localparam int UNITS = 8 * UNITS_PER_SLICE;

  function automatic logic [2:0] slice_of(input logic [7:0] unit);
    slice_of = '0;
    for (int s = 1; s < 8; s++) begin
      if (unit >= 8'(s * UNITS_PER_SLICE)) begin
        slice_of = 3'(s);
      end
    end
  endfunction

  // Input register
  logic         in_valid;
  logic [511:0] in_data;
  logic         in_last;
  logic [7:0]   in_unit;
  logic [23:0]  in_index;
  logic [7:0]   in_scale;
  logic         in_first;
  logic         in_final;
  logic         in_nonzero;
  logic         in_outstanding;
  logic [2:0]   in_slice;

  always_ff @(posedge clk) begin
    if (core_reset_now || core_reset) begin
      ingest_tready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      ingest_tready <= 1'b1;
      in_valid <= ingest_tvalid && ingest_tready;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ingest_tdata;
    in_last <= ingest_tlast;
    in_unit <= ingest_tuser[7:0];
    in_index <= ingest_tuser[31:8];
    in_scale <= ingest_tuser[39:32];
    in_first <= ingest_tuser[40];
    in_final <= ingest_tuser[41];
  end

  assign in_nonzero = |in_data;
  assign in_slice = slice_of(in_unit);

  always_comb begin
    in_outstanding = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      if (in_unit == 8'(u)) begin
        in_outstanding = outstanding[u];
      end
    end
  end

  // Second stage
  logic         held_clock;
  logic         s2_pending;
  logic [511:0] s2_data;
  logic [2:0]   s2_slice;
  logic [4:0]   s2_local;
  logic [23:0]  s2_index;
  logic [7:0]   s2_scale;
  logic         s2_final;
  logic         s2_nonzero;
  logic         s2_outstanding;

  are_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (in_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (held_clock)
  );

  always_ff @(posedge held_clock) begin
    s2_data <= in_data;
    s2_slice <= in_slice;
    s2_local <= 5'(in_unit - 8'(in_slice) * 8'(UNITS_PER_SLICE));
    s2_index <= in_index;
    s2_scale <= in_scale;
    s2_final <= in_final;
    s2_nonzero <= in_nonzero;
    s2_outstanding <= in_outstanding;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_pending <= 1'b0;
    end else if (in_valid) begin
      s2_pending <= in_first;
    end
  end

  // Zero-detect decision
  // A beat 1 pairs with the beat 0 held before it. Blocks are taken only
  // while running and only for a unit with a batch outstanding; anything
  // else, including a beat 1 with no beat 0 after a reset, is discarded.
  logic pair;
  logic take;
  logic nonzero;
  logic file;
  logic marker;
  logic second_pending;
  logic launch;

  assign pair = in_valid && !in_first && s2_pending;
  assign take = pair && run && s2_outstanding;
  assign nonzero = s2_nonzero || in_nonzero;
  assign file = take && nonzero;
  assign marker = take && !nonzero && s2_final;
  assign launch = file || marker || second_pending;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_pending <= 1'b0;
      file_event <= 1'b0;
      final_event <= 1'b0;
      last_event <= 1'b0;
      zero_event <= 1'b0;
    end else begin
      second_pending <= file;
      file_event <= file;
      final_event <= take && s2_final;
      last_event <= in_valid && in_last;
      zero_event <= take && !nonzero;
    end
    event_unit <= in_unit;
  end

  // Fill bus, stage 0
  logic         f0_clock;
  logic         f0_valid;
  logic [2:0]   f0_slice;
  logic         f0_first;
  logic         f0_marker;
  logic         f0_final;
  logic [4:0]   f0_local;
  logic [23:0]  f0_index;
  logic [7:0]   f0_scale;
  logic [511:0] f0_data;

  are_clock_gate u_f0_gate (
    .clk       (clk),
    .enable    (launch),
    .force_on  (core_reset || test_mode),
    .gated_clk (f0_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      f0_valid <= 1'b0;
      fill_early <= '0;
    end else begin
      f0_valid <= launch;
      for (int s = 0; s < 8; s++) begin
        fill_early[s] <= launch && s2_slice == 3'(s);
      end
    end
  end

  always_ff @(posedge f0_clock) begin
    f0_slice <= s2_slice;
    f0_first <= file;
    f0_marker <= marker;
    f0_final <= s2_final && !marker;
    f0_local <= s2_local;
    f0_index <= s2_index;
    f0_scale <= s2_scale;
    f0_data <= s2_data;
  end

  // Fill bus, stage 1
  logic         f1_clock;
  logic         f1_valid;
  logic [2:0]   f1_slice;
  logic         f1_first;
  logic         f1_marker;
  logic         f1_final;
  logic [4:0]   f1_local;
  logic [23:0]  f1_index;
  logic [7:0]   f1_scale;
  logic [511:0] f1_data;

  are_clock_gate u_f1_gate (
    .clk       (clk),
    .enable    (f0_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (f1_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      f1_valid <= 1'b0;
    end else begin
      f1_valid <= f0_valid;
    end
  end

  always_ff @(posedge f1_clock) begin
    f1_slice <= f0_slice;
    f1_first <= f0_first;
    f1_marker <= f0_marker;
    f1_final <= f0_final;
    f1_local <= f0_local;
    f1_index <= f0_index;
    f1_scale <= f0_scale;
    f1_data <= f0_data;
  end

  // Fill bus, stage 2, broadcast to the slices
  logic f2_clock;

  are_clock_gate u_f2_gate (
    .clk       (clk),
    .enable    (f1_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (f2_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        fill_valid[s] <= f1_valid && f1_slice == 3'(s);
      end
    end
  end

  always_ff @(posedge f2_clock) begin
    fill_first <= f1_first;
    fill_marker <= f1_marker;
    fill_final <= f1_final;
    fill_unit <= f1_local;
    fill_index <= f1_index;
    fill_scale <= f1_scale;
    fill_data <= f1_data;
  end

  assign busy = second_pending || f0_valid || f1_valid || fill_valid != '0;

endmodule
