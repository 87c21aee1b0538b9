// Clock gate wrapper
module are_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic force_on,
  output logic gated_clk
);

  // force_on is the domain's synchronized reset or test_mode, so a gated
  // register sees every edge while it is reset and while scan shifts
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (force_on),
    .GCLK (gated_clk)
  );

endmodule
