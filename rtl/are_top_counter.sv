// Event counter of 32 bits that wraps
// Only the low 12 bits are added to in a cycle. A carry out of them takes
// the high bits plus one, which are kept ready in registers, worked out in
// two steps of ten bits.
module are_top_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic [3:0]  increment,
  output logic [31:0] count
);

  logic [12:0] low_sum;
  logic [19:0] high_next;
  logic        middle_full;

  assign low_sum = {1'b0, count[11:0]} + 13'(increment);

  // A carry leaves the low bits under 16, so the next one is at least
  // 250 cycles away, and high_next, two cycles behind the count, has long
  // been updated by then.
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
      high_next <= 20'd1;
      middle_full <= 1'b0;
    end else begin
      count[11:0] <= low_sum[11:0];
      if (low_sum[12]) begin
        count[31:12] <= high_next;
      end
      middle_full <= count[21:12] == '1;
      high_next[9:0] <= count[21:12] + 10'd1;
      high_next[19:10] <= count[31:22] + (middle_full ? 10'd1 : 10'd0);
    end
  end

endmodule
