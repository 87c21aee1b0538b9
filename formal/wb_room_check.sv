// The pair agrees in every cycle after the first core reset
module wb_room_check (
  input logic       clk,
  input logic       core_reset,
  input logic [7:0] wb_offer,
  input logic       writeback_tready,
  input logic [7:0] tx_grant,
  input logic [7:0] tx_decision,
  input logic [7:0] tx_granted_two,
  input logic [7:0] tx_holding,
  input logic [7:0] tx_oldest_single
);

  logic differ;
  logic first = 1'b1;

  wb_room_pair u_pair (
    .clk              (clk),
    .core_reset       (core_reset),
    .wb_offer         (wb_offer),
    .writeback_tready (writeback_tready),
    .tx_grant         (tx_grant),
    .tx_decision      (tx_decision),
    .tx_granted_two   (tx_granted_two),
    .tx_holding       (tx_holding),
    .tx_oldest_single (tx_oldest_single),
    .differ           (differ)
  );

  always @(posedge clk) first <= 1'b0;

  always @* begin
    if (first) assume (core_reset);
    if (!first) assert (!differ);
  end

endmodule
