// Receive buffer memory: two 64x256 macros side by side, 64 rows of 512 bits
module are_result_ram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  for (genvar part = 0; part < 2; part++) begin : g_part
    fakeram7_64x256 u_ram (
      .rd_out  (read_data[256*part +: 256]),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data[256*part +: 256]),
      .clk     (clk),
      .ce_in   (chip_enable)
    );
  end

endmodule
