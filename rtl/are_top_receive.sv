// Receive steering
// A reply's aggregator id less AGG_BASE names its unit. The first beat
// decides whether the reply goes on toward its slice, and later beats follow
// that decision. r2 on the spine drives slices 2 to 7 and r3n, which drives
// slices 0 and 1, so a beat reaches the input register of slices 2 to 7
// three cycles after r0 and of slices 0 and 1 four cycles after. Every slice
// gets the replies of all its units, since a slice drops and counts a reply
// for a disabled unit itself. A reply outside the engine is counted as
// dropped here while running; one that arrives while stopped is not.
module are_top_receive #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         test_mode,
  input  logic                         run,
  input  logic [15:0]                  cfg_agg_base,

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
  output logic                         drop_event,
  output logic                         busy
);

  localparam int UNITS = 8 * UNITS_PER_SLICE;

  // Bits of a reply beat at a slice, from the first flag down to the data
  localparam int BEAT_WIDTH = 1 + 1 + 1 + 5 + 24 + 24 + 8 + 8 + 512;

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

  // Unit stage, in the band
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
  logic [2:0] r1_slice;

  assign r1_slice = slice_of(r1_unit);
  assign forward = r1_valid && run && (r1_first ? r1_in_range : route_open);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      route_open <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      if (r1_valid && r1_first) begin
        route_open <= run && r1_in_range && !r1_last;
      end else if (r1_valid && r1_last) begin
        route_open <= 1'b0;
      end
      drop_event <= r1_valid && r1_first && run && !r1_in_range;
    end
  end

  // r2, on the spine level with slice 3
  // r2 and r3n hold the beat inverted, and their outputs drive the slice
  // pins true. r3n is loaded from r2 through an inverter on every bit,
  // which is also the first repeater of that hop.
  logic                  r2_clock;
  logic [7:0]            r2_valid;
  logic [BEAT_WIDTH-1:0] r2_beat_n;

  are_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (forward),
    .force_on  (core_reset || test_mode),
    .gated_clk (r2_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r2_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        r2_valid[s] <= forward && r1_slice == 3'(s);
      end
    end
  end

  always_ff @(posedge r2_clock) begin
    r2_beat_n <= ~{r1_first, r1_last, r1_kind, 5'(r1_unit - 8'(r1_slice) * 8'(UNITS_PER_SLICE)),
                   r1_index, r1_gnext, r1_scale, r1_seq, r1_data};
  end

  // r3n, on the spine level with slices 0 and 1
  logic                  r3n_clock;
  logic [1:0]            r3n_valid;
  logic [BEAT_WIDTH-1:0] r3n_beat_n;

  are_clock_gate u_r3n_gate (
    .clk       (clk),
    .enable    (r2_valid[1:0] != '0),
    .force_on  (core_reset || test_mode),
    .gated_clk (r3n_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r3n_valid <= '0;
    end else begin
      r3n_valid <= r2_valid[1:0];
    end
  end

  always_ff @(posedge r3n_clock) begin
    r3n_beat_n <= r2_beat_n;
  end

  // Slice ports
  assign rx_valid = {r2_valid[7:2], r3n_valid};

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic [BEAT_WIDTH-1:0] beat;

    assign beat = s < 2 ? ~r3n_beat_n : ~r2_beat_n;
    assign {rx_first[s], rx_last[s], rx_kind[s], rx_unit[s], rx_index[s], rx_gnext[s], rx_scale[s], rx_seq[s], rx_data[s]} = beat;
  end

  assign busy = r2_valid != '0 || r3n_valid != '0;

endmodule
