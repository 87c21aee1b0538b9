// Ingest, zero-detect scan and fill distribution
// Beat 0 of a block waits in s2 until beat 1 is in the input register, where
// both are ORed. A nonzero block then leaves as two fill beats through f0 and
// fn, which drives slices 0 to 2, and fs behind it drives slices 3 to 7. An
// all-zero block is dropped, and leaves a marker beat if it was its unit's
// final block. fill_early marks every beat for a slice two cycles before it
// would land there, so the marks are taken before the decision and some of
// them are left without a beat.
module are_top_ingest #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         clk,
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
  output logic [7:0]                   fill_first,
  output logic [7:0]                   fill_marker,
  output logic [7:0]                   fill_final,
  output logic [7:0][4:0]              fill_unit,
  output logic [7:0][23:0]             fill_index,
  output logic [7:0][7:0]              fill_scale,
  output logic [7:0][511:0]            fill_data,
  output logic                         busy
);

  localparam int UNITS = 8 * UNITS_PER_SLICE;

  // Bits of a fill beat, from the first flag down to the data
  localparam int BEAT_WIDTH = 1 + 1 + 1 + 5 + 24 + 8 + 512;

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
    if (core_reset) begin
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

  // The zero test reads the input register, so that every ingest port bit
  // goes straight into its own register at the pins.
  assign in_nonzero = in_data != '0;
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
  // The beat's data, index and scale are held inverted, so that each stage
  // of the bus takes its input from the previous one with no inverter.
  logic         held_clock;
  logic         s2_pending;
  logic [511:0] s2_data_n;
  logic [2:0]   s2_slice;
  logic [4:0]   s2_local;
  logic [23:0]  s2_index_n;
  logic [7:0]   s2_scale_n;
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
    s2_data_n <= ~in_data;
    s2_slice <= in_slice;
    s2_local <= 5'(in_unit - 8'(in_slice) * 8'(UNITS_PER_SLICE));
    s2_index_n <= ~in_index;
    s2_scale_n <= ~in_scale;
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

  // Early marks
  // A beat lands on slices 0 to 2 two edges after it leaves s2, and on
  // slices 3 to 7 one edge later. Every beat in the input register is
  // marked, and so is every cycle in which a beat 0 waits in s2 with no beat
  // behind it, because its beat 1 may be captured at the next edge and
  // launch it. A block that the scan drops, or a beat 1 that is late, leaves
  // its mark with no beat.
  logic       waiting;
  logic [2:0] mark_slice;
  logic       mark;
  logic [7:0] s2_early;
  logic [7:3] f0_early;

  assign waiting = !in_valid && s2_pending;
  assign mark_slice = in_valid ? in_slice : s2_slice;
  assign mark = run && (in_valid || waiting);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_early <= '0;
      f0_early <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        s2_early[s] <= mark && mark_slice == 3'(s);
      end
      f0_early <= s2_early[7:3];
    end
  end

  assign fill_early = {f0_early, s2_early[2:0]};

  // Fill bus, f0, beside the ingest strip
  logic                  f0_clock;
  logic                  f0_valid;
  logic [2:0]            f0_slice;
  logic [BEAT_WIDTH-1:0] f0_beat;

  are_clock_gate u_f0_gate (
    .clk       (clk),
    .enable    (launch),
    .force_on  (core_reset || test_mode),
    .gated_clk (f0_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      f0_valid <= 1'b0;
    end else begin
      f0_valid <= launch;
    end
  end

  always_ff @(posedge f0_clock) begin
    f0_slice <= s2_slice;
    f0_beat <= {file, marker, s2_final && !marker, s2_local, ~s2_index_n, ~s2_scale_n, ~s2_data_n};
  end

  // Fill bus, fn, on the spine beside slices 0 to 2
  // fn and fs hold the beat inverted, and their outputs drive the slice pins
  // true. fs is loaded from fn through an inverter on every bit, which is
  // also the first repeater of that hop.
  logic                  fn_clock;
  logic [7:0]            fn_valid;
  logic [BEAT_WIDTH-1:0] fn_beat_n;

  are_clock_gate u_fn_gate (
    .clk       (clk),
    .enable    (f0_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (fn_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fn_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        fn_valid[s] <= f0_valid && f0_slice == 3'(s);
      end
    end
  end

  always_ff @(posedge fn_clock) begin
    fn_beat_n <= ~f0_beat;
  end

  // Fill bus, fs, on the spine between slices 3 and 7
  logic                  fs_clock;
  logic [7:3]            fs_valid;
  logic [BEAT_WIDTH-1:0] fs_beat_n;

  are_clock_gate u_fs_gate (
    .clk       (clk),
    .enable    (fn_valid[7:3] != '0),
    .force_on  (core_reset || test_mode),
    .gated_clk (fs_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fs_valid <= '0;
    end else begin
      fs_valid <= fn_valid[7:3];
    end
  end

  always_ff @(posedge fs_clock) begin
    fs_beat_n <= fn_beat_n;
  end

  // Slice ports
  assign fill_valid = {fs_valid, fn_valid[2:0]};

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [BEAT_WIDTH-1:0] beat;

    assign beat = s < 3 ? ~fn_beat_n : ~fs_beat_n;
    assign {fill_first[s], fill_marker[s], fill_final[s], fill_unit[s], fill_index[s], fill_scale[s], fill_data[s]} = beat;
  end

  assign busy = second_pending || f0_valid || fn_valid != '0 || fs_valid != '0;

  // Every fill beat was marked two cycles ahead
  for (genvar s = 0; s < 8; s++) begin : g_early_check
    early_mark : assert property (@(posedge clk) disable iff (core_reset)
      fill_valid[s] |-> $past(fill_early[s], 2));
  end

endmodule
