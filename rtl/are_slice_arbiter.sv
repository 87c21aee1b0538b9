// Round-robin arbiter over the units of a slice
module are_slice_arbiter #(
  parameter int WIDTH = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(WIDTH - 1);

  logic [INDEX_BITS-1:0] pointer;
  logic [WIDTH-1:0]      upper;
  logic [WIDTH-1:0]      masked;
  logic [WIDTH-1:0]      choice;

  // Requests at or above the pointer go first
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = (INDEX_BITS'(i) >= pointer);
    end
  end

  assign masked = request & upper;
  assign choice = (masked != '0) ? masked : request;
  assign grant = choice & (~choice + 1'b1);

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= (grant_index == LAST) ? '0 : grant_index + 1'b1;
    end
  end

endmodule
