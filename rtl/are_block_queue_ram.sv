// Block queue memory: four 256x128 macros side by side, 256 rows of 512 bits
module are_block_queue_ram (
  input  logic         clk,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  for (genvar part = 0; part < 4; part++) begin : g_part
    fakeram_256x128 u_ram (
      .rd_out  (read_data[128*part +: 128]),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data[128*part +: 128]),
      .clk     (clk),
      .ce_in   (chip_enable)
    );
  end

endmodule
