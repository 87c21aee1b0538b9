// Receive steering
// A reply's aggregator id less AGG_BASE names its unit. The first beat
// decides whether the reply goes to its slice or is dropped, and later beats
// follow that decision. A reply for a unit that is not built or not enabled
// is counted as dropped while running; one that arrives while stopped is not. Two stages sit between the input register and the
// slice, so the slice captures a beat three cycles after the input register.
module are_top_receive #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic                         clk,
  input  logic                         core_reset_now,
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
  output logic                         rx_first,
  output logic                         rx_last,
  output logic                         rx_kind,
  output logic [4:0]                   rx_unit,
  output logic [23:0]                  rx_index,
  output logic [23:0]                  rx_gnext,
  output logic [7:0]                   rx_scale,
  output logic [7:0]                   rx_seq,
  output logic [511:0]                 rx_data,
  output logic                         drop_event,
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
  logic         r0_valid;
  logic [511:0] r0_data;
  logic         r0_last;
  logic [81:0]  r0_user;
  logic [15:0]  r0_offset;

  always_ff @(posedge clk) begin
    if (core_reset_now || core_reset) begin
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

  assign r0_offset = r0_user[17:2] - cfg_agg_base;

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
    r1_in_range <= r0_offset < 16'(UNITS);
    r1_unit <= r0_offset[7:0];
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
  logic       r1_enabled;
  logic       accept_first;
  logic       forward;
  logic       route_open;
  logic [2:0] r1_slice;

  always_comb begin
    r1_enabled = 1'b0;
    for (int u = 0; u < UNITS; u++) begin
      if (r1_unit == 8'(u)) begin
        r1_enabled = cfg_unit_enable[u];
      end
    end
  end

  assign r1_slice = slice_of(r1_unit);
  assign accept_first = run && r1_in_range && r1_enabled;
  assign forward = r1_valid && (r1_first ? accept_first : route_open && run);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      route_open <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      if (r1_valid && r1_first) begin
        route_open <= accept_first && !r1_last;
      end else if (r1_valid && r1_last) begin
        route_open <= 1'b0;
      end
      drop_event <= r1_valid && r1_first && run && !(r1_in_range && r1_enabled);
    end
  end

  // Slice stage, broadcast to the slices
  logic r2_clock;

  are_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (forward),
    .force_on  (core_reset || test_mode),
    .gated_clk (r2_clock)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      rx_valid <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        rx_valid[s] <= forward && r1_slice == 3'(s);
      end
    end
  end

  always_ff @(posedge r2_clock) begin
    rx_first <= r1_first;
    rx_last <= r1_last;
    rx_kind <= r1_kind;
    rx_unit <= 5'(r1_unit - 8'(r1_slice) * 8'(UNITS_PER_SLICE));
    rx_index <= r1_index;
    rx_gnext <= r1_gnext;
    rx_scale <= r1_scale;
    rx_seq <= r1_seq;
    rx_data <= r1_data;
  end

  assign busy = rx_valid != '0;

endmodule
