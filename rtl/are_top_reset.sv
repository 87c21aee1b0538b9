// Reset synchronizers of both domains and the registered core reset
module are_top_reset (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_reset,
  output logic ahb_reset_core,
  output logic ahb_reset,
  output logic core_reset_ahb
);

  logic core_reset_n_sync;
  logic core_reset_now;
  logic ahb_reset_core_n_sync;
  logic ahb_reset_n_sync;
  logic core_reset_ahb_n_sync;

  // Core domain
  are_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n_sync)
  );

  are_reset_sync u_ahb_reset_core_sync (
    .clk       (clk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_reset_core_n_sync)
  );

  // AHB domain
  are_reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_reset_n_sync)
  );

  are_reset_sync u_core_reset_ahb_sync (
    .clk       (hclk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_ahb_n_sync)
  );

  assign core_reset_now = !core_reset_n_sync;
  assign ahb_reset_core = !ahb_reset_core_n_sync;
  assign ahb_reset = !ahb_reset_n_sync;
  assign core_reset_ahb = !core_reset_ahb_n_sync;

  // Registered copy that the core logic fans out from
  always_ff @(posedge clk) begin
    core_reset <= core_reset_now;
  end

endmodule
