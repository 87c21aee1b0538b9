// The write-back arbiter beside a copy with bit 3 of reserved - 1 held at 0,
// which make derives from rtl/are_top_arbiter.sv. The first one's passes go
// through the real chain and queue, whose sent beats return to both.
module wb_room_pair (
  input  logic       clk,
  input  logic       core_reset,
  input  logic [7:0] wb_offer,
  input  logic       writeback_tready,
  input  logic [7:0] tx_grant,
  input  logic [7:0] tx_decision,
  input  logic [7:0] tx_granted_two,
  input  logic [7:0] tx_holding,
  input  logic [7:0] tx_oldest_single,
  output logic       differ
);

  localparam int TX_WIDTH = 1 + 1 + 1 + 3 + 5 + 24 + 24 + 8 + 8 + 512;
  localparam int WB_WIDTH = 1 + 3 + 5 + 24 + 8 + 512;
  localparam int WB_OUT_WIDTH = 1 + 8 + 24 + 8 + 512;
  localparam int WB_SLOTS = 8;

  logic                    beat_sent;
  logic [7:0][7:0]         written;
  logic [7:0][7:0]         held;
  logic [1:0]              written_flags;
  logic [1:0]              held_flags;

  are_top_arbiter #(
    .SLOTS     (WB_SLOTS),
    .WRITEBACK (1'b1)
  ) u_written (
    .clk                 (clk),
    .core_reset          (core_reset),
    .offer               (wb_offer),
    .offer_single        ('0),
    .beat_sent           (beat_sent),
    .open                (1'b1),
    .grant               (written[0]),
    .pass                (written[1]),
    .pass_two            (written[2]),
    .busy                (written_flags[0]),
    .decision            (written[3]),
    .granted_two         (written[4]),
    .holding             (written[5]),
    .oldest_single       (written[6]),
    .aged                (written[7]),
    .room_two            (written_flags[1]),
    .other_grant         (tx_grant),
    .other_decision      (tx_decision),
    .other_granted_two   (tx_granted_two),
    .other_holding       (tx_holding),
    .other_oldest_single (tx_oldest_single),
    .other_aged          ('0),
    .other_room_two      (1'b0)
  );

  are_top_arbiter_held #(
    .SLOTS     (WB_SLOTS),
    .WRITEBACK (1'b1)
  ) u_held (
    .clk                 (clk),
    .core_reset          (core_reset),
    .offer               (wb_offer),
    .offer_single        ('0),
    .beat_sent           (beat_sent),
    .open                (1'b1),
    .grant               (held[0]),
    .pass                (held[1]),
    .pass_two            (held[2]),
    .busy                (held_flags[0]),
    .decision            (held[3]),
    .granted_two         (held[4]),
    .holding             (held[5]),
    .oldest_single       (held[6]),
    .aged                (held[7]),
    .room_two            (held_flags[1]),
    .other_grant         (tx_grant),
    .other_decision      (tx_decision),
    .other_granted_two   (tx_granted_two),
    .other_holding       (tx_holding),
    .other_oldest_single (tx_oldest_single),
    .other_aged          ('0),
    .other_room_two      (1'b0)
  );

  assign differ = written != held || written_flags != held_flags;

  // Chain and queue, with the slices' beats at 0
  logic                    tx_write_valid;
  logic [TX_WIDTH-1:0]     tx_write_data;
  logic                    wb_write_valid;
  logic [WB_WIDTH-1:0]     wb_write_data;
  logic [7:0]              tx_select;
  logic [7:0]              wb_select;
  logic [WB_WIDTH-1:0]     wb_head;
  logic                    writeback_tvalid;
  logic [WB_OUT_WIDTH-1:0] writeback_data;

  are_top_chain #(
    .TX_WIDTH (TX_WIDTH),
    .WB_WIDTH (WB_WIDTH)
  ) u_chain (
    .clk            (clk),
    .core_reset     (core_reset),
    .test_mode      (1'b0),
    .tx_pass        ('0),
    .tx_pass_two    ('0),
    .wb_pass        (written[1]),
    .out_valid      ('0),
    .out_writeback  ('0),
    .out_first      ('0),
    .out_last       ('0),
    .out_kind       ('0),
    .out_unit       ('0),
    .out_index      ('0),
    .out_next       ('0),
    .out_scale      ('0),
    .out_seq        ('0),
    .out_data       ('0),
    .tx_write_valid (tx_write_valid),
    .tx_write_data  (tx_write_data),
    .wb_write_valid (wb_write_valid),
    .wb_write_data  (wb_write_data),
    .tx_select      (tx_select),
    .wb_select      (wb_select)
  );

  are_top_output_queue #(
    .WIDTH     (WB_WIDTH),
    .OUT_WIDTH (WB_OUT_WIDTH),
    .DEPTH     (WB_SLOTS - 2)
  ) u_queue (
    .clk         (clk),
    .core_reset  (core_reset),
    .test_mode   (1'b0),
    .write_valid (wb_write_valid),
    .write_data  (wb_write_data),
    .head        (wb_head),
    .head_value  ('0),
    .out_valid   (writeback_tvalid),
    .out_data    (writeback_data),
    .out_ready   (writeback_tready),
    .beat_sent   (beat_sent)
  );

endmodule

// The gated registers hold only beat data, which never reaches differ, so
// the clock gate is a plain wire here
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
