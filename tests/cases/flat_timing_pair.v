// Top of the flat timing cases: two tiles with the top's registers between them
module pair (clk, a, y);
  input clk;
  input a;
  output y;

  wire clk_trunk;
  wire clk_top;
  wire a_n;
  wire a_q;
  wire t0_out;
  wire mid_n;
  wire mid;
  wire t1_out;
  wire y_n;

  BUFx4_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_trunk));
  BUFx4_ASAP7_75t_R clk_top_buf (.A(clk_trunk), .Y(clk_top));
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(clk_top), .D(a), .QN(a_n));
  INVx1_ASAP7_75t_R inv_a (.A(a_n), .Y(a_q));
  tile \g_tile[0].u_tile  (.clk(clk_trunk), .d_in(a_q), .d_out(t0_out));
  DFFHQNx1_ASAP7_75t_R r_mid (.CLK(clk_top), .D(t0_out), .QN(mid_n));
  INVx1_ASAP7_75t_R inv_mid (.A(mid_n), .Y(mid));
  tile \g_tile[1].u_tile  (.clk(clk_trunk), .d_in(mid), .d_out(t1_out));
  DFFHQNx1_ASAP7_75t_R r_y (.CLK(clk_top), .D(t1_out), .QN(y_n));
  BUFx2_ASAP7_75t_R out_y (.A(y_n), .Y(y));
endmodule
