// Sent reports
// Each request's first beat that mac_tx takes is reported to the slice of
// its unit, with the unit's local number, so that the unit starts its retry
// timer only once the request has left the engine. The aggregator id less
// AGG_BASE names the unit. The port's handshake is only copied at the pins,
// so mac_tx_tready drives one register here; the slice and local number are
// made in the next two stages, and a last register per slice stands on the
// way to it. A report reaches the slice's input four edges after the edge
// at which mac_tx took the beat.
module are_top_sent #(
  parameter int UNITS_PER_SLICE = 12
) (
  input  logic           clk,
  input  logic           core_reset,
  input  logic           port_valid,
  input  logic           port_ready,
  input  logic           port_first,
  input  logic [7:0]     port_agg_low,
  input  logic [7:0]     agg_base_low,
  output logic [7:0]     sent,
  output logic [7:0][4:0] sent_unit
);

  // Port copy
  logic       port_ready_q;
  logic       port_first_q;
  logic [7:0] port_agg_low_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_ready_q <= 1'b0;
      port_first_q <= 1'b0;
    end else begin
      port_ready_q <= port_ready;
      port_first_q <= port_valid && port_first;
    end
    port_agg_low_q <= port_agg_low;
  end

  // Engine unit
  logic       unit_valid;
  logic [7:0] unit;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      unit_valid <= 1'b0;
    end else begin
      unit_valid <= port_ready_q && port_first_q;
    end
    unit <= port_agg_low_q - agg_base_low;
  end

  // Slice and local number
  logic [7:0]      slice_valid;
  logic [7:0][4:0] slice_unit;

  for (genvar s = 0; s < 8; s++) begin : g_slice
    logic in_slice;

    if (s == 0) begin : g_first
      assign in_slice = unit < 8'(UNITS_PER_SLICE);
    end else begin : g_other
      assign in_slice = unit >= 8'(s * UNITS_PER_SLICE) && unit < 8'((s + 1) * UNITS_PER_SLICE);
    end

    always_ff @(posedge clk) begin
      if (core_reset) begin
        slice_valid[s] <= 1'b0;
        sent[s] <= 1'b0;
      end else begin
        slice_valid[s] <= unit_valid && in_slice;
        sent[s] <= slice_valid[s];
      end
      slice_unit[s] <= 5'(unit - 8'(s * UNITS_PER_SLICE));
      sent_unit[s] <= slice_unit[s];
    end
  end

endmodule
