// Receive steering
// A reply's aggregator id less AGG_BASE names its unit. The first beat
// decides whether the reply goes on toward its slice, and later beats follow
// that decision. The unit's enable is looked up only in the copy at each
// slice, for every beat, which keeps the stages across the die short. A
// reply for a unit that is not built or not enabled is counted as dropped
// while running; one that arrives while stopped is not. The slice captures a
// beat four cycles after the input register.
module are_top_receive #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         test_mode,
  input  logic                         run,
  input  logic [15:0]                  cfg_agg_base,
  input  logic [8*UNITS_PER_SLICE-1:0] cfg_unit_enable,

  input  logic [511:0]                 mac_rx_tdata,
  input  logic                         mac_rx_tvalid,
  output logic                         mac_rx_tready,
  input  logic                         mac_rx_tlast,
  input  logic [81:0]                  mac_rx_tuser,

  output logic [7:0]                   rx_valid,
  output logic [7:0]                   rx_first,
  output logic [7:0]                   rx_last,
  output logic [7:0]                   rx_kind,
  output logic [7:0][4:0]              rx_unit,
  output logic [7:0][23:0]             rx_index,
  output logic [7:0][23:0]             rx_gnext,
  output logic [7:0][7:0]              rx_scale,
  output logic [7:0][7:0]              rx_seq,
  output logic [7:0][511:0]            rx_data,
  output logic [1:0]                   drop_event,
  output logic                         busy
);

  localparam int UNITS = 8 * UNITS_PER_SLICE;
  localparam int LOCAL_BITS = $clog2(UNITS_PER_SLICE);

  function automatic logic [2:0] slice_of(input logic [7:0] unit);
    slice_of = '0;
    for (int s = 1; s < 8; s++) begin
      if (unit >= 8'(s * UNITS_PER_SLICE)) begin
        slice_of = 3'(s);
      end
    end
  endfunction

  // Base copies
  // AGG_BASE is static while the engine runs, so it is copied here, next to
  // the input register, with its high byte plus one ready for the unit stage.
  logic [15:0]      local_base;
  logic [7:0]       local_base_high_next;

  always_ff @(posedge clk) begin
    local_base <= cfg_agg_base;
    local_base_high_next <= cfg_agg_base[15:8] + 8'd1;
  end

  // Input register
  logic         r0_valid;
  logic [511:0] r0_data;
  logic         r0_last;
  logic [81:0]  r0_user;
  logic [8:0]   r0_low;
  logic         r0_high_match;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mac_rx_tready <= 1'b0;
      r0_valid <= 1'b0;
    end else begin
      mac_rx_tready <= 1'b1;
      r0_valid <= mac_rx_tvalid && mac_rx_tready;
    end
  end

  always_ff @(posedge clk) begin
    r0_data <= mac_rx_tdata;
    r0_last <= mac_rx_tlast;
    r0_user <= mac_rx_tuser;
  end

  // The unit is the aggregator id less AGG_BASE, and lies in the engine
  // when the difference is under 8N. Only the low byte is subtracted; the
  // high byte of the difference is zero exactly when the id's high byte
  // equals the base's, or the base's plus one after a borrow.
  assign r0_low = {1'b0, r0_user[9:2]} - {1'b0, local_base[7:0]};
  assign r0_high_match = r0_low[8] ? r0_user[17:10] == local_base_high_next : r0_user[17:10] == local_base[15:8];

  // Unit stage
  logic         r1_clock;
  logic         r1_valid;
  logic         r1_first;
  logic         r1_last;
  logic         r1_kind;
  logic         r1_in_range;
  logic [7:0]   r1_unit;
  logic [23:0]  r1_index;
  logic [23:0]  r1_gnext;
  logic [7:0]   r1_scale;
  logic [7:0]   r1_seq;
  logic [511:0] r1_data;

  are_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (r0_valid),
    .force_on  (core_reset || test_mode),
    .gated_clk (r1_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= r0_valid;
    end
  end

  always_ff @(posedge r1_clock) begin
    r1_first <= r0_user[0];
    r1_kind <= r0_user[1];
    r1_last <= r0_last;
    r1_in_range <= r0_high_match && r0_low[7:0] < 8'(UNITS);
    r1_unit <= r0_low[7:0];
    r1_index <= r0_user[41:18];
    r1_gnext <= r0_user[65:42];
    r1_scale <= r0_user[73:66];
    r1_seq <= r0_user[81:74];
    r1_data <= r0_data;
  end

  // Steering decision
  // After a core reset nothing is forwarded until a first beat, because the
  // route flag starts clear. Later beats of a reply are dropped too once the
  // engine stops, so no beat reaches a slice after it has seen the stop.
  logic       forward;
  logic       route_open;
  logic       range_drop;
  logic [7:0] enable_drop;
  logic [2:0] r1_slice;

  assign r1_slice = slice_of(r1_unit);
  assign forward = r1_valid && run && (r1_first ? r1_in_range : route_open);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      route_open <= 1'b0;
      range_drop <= 1'b0;
    end else begin
      if (r1_valid && r1_first) begin
        route_open <= run && r1_in_range && !r1_last;
      end else if (r1_valid && r1_last) begin
        route_open <= 1'b0;
      end
      range_drop <= r1_valid && r1_first && run && !r1_in_range;
    end
  end

  assign drop_event = {enable_drop != '0, range_drop};

  // Steered stage, on the spine
  // One copy serves slices 0 to 2 and another slices 3 to 7, so each sits
  // between the input register and its own slices.
  logic         r2_valid [2];
  logic [2:0]   r2_slice [2];
  logic         r2_first [2];
  logic         r2_last [2];
  logic         r2_kind [2];
  logic [4:0]   r2_unit [2];
  logic [23:0]  r2_index [2];
  logic [23:0]  r2_gnext [2];
  logic [7:0]   r2_scale [2];
  logic [7:0]   r2_seq [2];
  logic [511:0] r2_data [2];

  for (genvar g = 0; g < 2; g++) begin : g_spine
    logic         to_group;
    logic         group_clock;
    logic         group_valid;
    logic [2:0]   group_slice;
    logic         group_first;
    logic         group_last;
    logic         group_kind;
    logic [4:0]   group_unit;
    logic [23:0]  group_index;
    logic [23:0]  group_gnext;
    logic [7:0]   group_scale;
    logic [7:0]   group_seq;
    logic [511:0] group_data;

    assign to_group = forward && (r1_slice < 3'd3) == (g == 0);

    are_clock_gate u_r2_gate (
      .clk       (clk),
      .enable    (to_group),
      .force_on  (core_reset || test_mode),
      .gated_clk (group_clock)
    );

    always_ff @(posedge clk) begin
      if (core_reset) begin
        group_valid <= 1'b0;
      end else begin
        group_valid <= to_group;
      end
    end

    always_ff @(posedge group_clock) begin
      group_slice <= r1_slice;
      group_first <= r1_first;
      group_last <= r1_last;
      group_kind <= r1_kind;
      group_unit <= 5'(r1_unit - 8'(r1_slice) * 8'(UNITS_PER_SLICE));
      group_index <= r1_index;
      group_gnext <= r1_gnext;
      group_scale <= r1_scale;
      group_seq <= r1_seq;
      group_data <= r1_data;
    end

    assign r2_valid[g] = group_valid;
    assign r2_slice[g] = group_slice;
    assign r2_first[g] = group_first;
    assign r2_last[g] = group_last;
    assign r2_kind[g] = group_kind;
    assign r2_unit[g] = group_unit;
    assign r2_index[g] = group_index;
    assign r2_gnext[g] = group_gnext;
    assign r2_scale[g] = group_scale;
    assign r2_seq[g] = group_seq;
    assign r2_data[g] = group_data;
  end

  // Slice stage, one copy at each slice
  for (genvar s = 0; s < 8; s++) begin : g_slice
    localparam int G = s < 3 ? 0 : 1;

    logic [UNITS_PER_SLICE-1:0] slice_enable;
    logic         enabled;
    logic         to_slice;
    logic         r3_clock;
    logic         r3_first;
    logic         r3_last;
    logic         r3_kind;
    logic [4:0]   r3_unit;
    logic [23:0]  r3_index;
    logic [23:0]  r3_gnext;
    logic [7:0]   r3_scale;
    logic [7:0]   r3_seq;
    logic [511:0] r3_data;

    // A reply for a disabled unit is dropped here, on its first beat counted
    always_ff @(posedge clk) begin
      slice_enable <= cfg_unit_enable[s*UNITS_PER_SLICE +: UNITS_PER_SLICE];
    end

    assign enabled = slice_enable[LOCAL_BITS'(r2_unit[G])];
    assign to_slice = r2_valid[G] && r2_slice[G] == 3'(s) && enabled;
    assign enable_drop[s] = r2_valid[G] && r2_slice[G] == 3'(s) && r2_first[G] && !enabled;

    are_clock_gate u_r3_gate (
      .clk       (clk),
      .enable    (to_slice),
      .force_on  (core_reset || test_mode),
      .gated_clk (r3_clock)
    );

    always_ff @(posedge clk) begin
      if (core_reset) begin
        rx_valid[s] <= 1'b0;
      end else begin
        rx_valid[s] <= to_slice;
      end
    end

    always_ff @(posedge r3_clock) begin
      r3_first <= r2_first[G];
      r3_last <= r2_last[G];
      r3_kind <= r2_kind[G];
      r3_unit <= r2_unit[G];
      r3_index <= r2_index[G];
      r3_gnext <= r2_gnext[G];
      r3_scale <= r2_scale[G];
      r3_seq <= r2_seq[G];
      r3_data <= r2_data[G];
    end

    assign rx_first[s] = r3_first;
    assign rx_last[s] = r3_last;
    assign rx_kind[s] = r3_kind;
    assign rx_unit[s] = r3_unit;
    assign rx_index[s] = r3_index;
    assign rx_gnext[s] = r3_gnext;
    assign rx_scale[s] = r3_scale;
    assign rx_seq[s] = r3_seq;
    assign rx_data[s] = r3_data;
  end

  assign busy = r2_valid[0] || r2_valid[1] || rx_valid != '0;

endmodule
