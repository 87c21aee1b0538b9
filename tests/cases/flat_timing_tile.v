// Block of the flat timing cases: port registers and one SRAM, each with its clock buffer
module tile (clk, d_in, d_out);
  input clk;
  input d_in;
  output d_out;

  wire clk_local;
  wire clk_ram;
  wire in_n;
  wire in_q;
  wire out_n;

  BUFx4_ASAP7_75t_R clk_root (.A(clk), .Y(clk_local));
  BUFx4_ASAP7_75t_R clk_ram_buf (.A(clk), .Y(clk_ram));
  DFFHQNx1_ASAP7_75t_R \g_part[0].r_in  (.CLK(clk_local), .D(d_in), .QN(in_n));
  INVx1_ASAP7_75t_R logic_0 (.A(in_n), .Y(in_q));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk_local), .D(in_q), .QN(out_n));
  BUFx2_ASAP7_75t_R out_buf (.A(out_n), .Y(d_out));
  fakeram7_256x32 u_ram (.clk(clk_ram));
endmodule
