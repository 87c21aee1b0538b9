// Bad top of the flat timing cases: the second tile's clock comes through six
// more buffers, and the first tile's input through twelve
module pair (clk, a, y);
  input clk;
  input a;
  output y;

  wire clk_trunk;
  wire clk_top;
  wire [5:0] clk_late;
  wire a_n;
  wire a_q;
  wire [11:0] a_slow;
  wire t0_out;
  wire mid_n;
  wire mid;
  wire t1_out;
  wire y_n;

  BUFx4_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_trunk));
  BUFx4_ASAP7_75t_R clk_top_buf (.A(clk_trunk), .Y(clk_top));
  BUFx2_ASAP7_75t_R clk_late_0 (.A(clk_trunk), .Y(clk_late[0]));
  BUFx2_ASAP7_75t_R clk_late_1 (.A(clk_late[0]), .Y(clk_late[1]));
  BUFx2_ASAP7_75t_R clk_late_2 (.A(clk_late[1]), .Y(clk_late[2]));
  BUFx2_ASAP7_75t_R clk_late_3 (.A(clk_late[2]), .Y(clk_late[3]));
  BUFx2_ASAP7_75t_R clk_late_4 (.A(clk_late[3]), .Y(clk_late[4]));
  BUFx2_ASAP7_75t_R clk_late_5 (.A(clk_late[4]), .Y(clk_late[5]));
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(clk_top), .D(a), .QN(a_n));
  INVx1_ASAP7_75t_R inv_a (.A(a_n), .Y(a_q));
  BUFx2_ASAP7_75t_R slow_0 (.A(a_q), .Y(a_slow[0]));
  BUFx2_ASAP7_75t_R slow_1 (.A(a_slow[0]), .Y(a_slow[1]));
  BUFx2_ASAP7_75t_R slow_2 (.A(a_slow[1]), .Y(a_slow[2]));
  BUFx2_ASAP7_75t_R slow_3 (.A(a_slow[2]), .Y(a_slow[3]));
  BUFx2_ASAP7_75t_R slow_4 (.A(a_slow[3]), .Y(a_slow[4]));
  BUFx2_ASAP7_75t_R slow_5 (.A(a_slow[4]), .Y(a_slow[5]));
  BUFx2_ASAP7_75t_R slow_6 (.A(a_slow[5]), .Y(a_slow[6]));
  BUFx2_ASAP7_75t_R slow_7 (.A(a_slow[6]), .Y(a_slow[7]));
  BUFx2_ASAP7_75t_R slow_8 (.A(a_slow[7]), .Y(a_slow[8]));
  BUFx2_ASAP7_75t_R slow_9 (.A(a_slow[8]), .Y(a_slow[9]));
  BUFx2_ASAP7_75t_R slow_10 (.A(a_slow[9]), .Y(a_slow[10]));
  BUFx2_ASAP7_75t_R slow_11 (.A(a_slow[10]), .Y(a_slow[11]));
  tile \g_tile[0].u_tile  (.clk(clk_trunk), .d_in(a_slow[11]), .d_out(t0_out));
  DFFHQNx1_ASAP7_75t_R r_mid (.CLK(clk_top), .D(t0_out), .QN(mid_n));
  INVx1_ASAP7_75t_R inv_mid (.A(mid_n), .Y(mid));
  tile \g_tile[1].u_tile  (.clk(clk_late[5]), .d_in(mid), .d_out(t1_out));
  DFFHQNx1_ASAP7_75t_R r_y (.CLK(clk_top), .D(t1_out), .QN(y_n));
  BUFx2_ASAP7_75t_R out_y (.A(y_n), .Y(y));
endmodule
