// The scan tracer's small netlist with two faults at the top: c0 takes its
// SI from the hclk flop ahead of the lockup latch, which forks chain 0, and
// c1 has its SE tied high.
module leaf (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire se_buffered;

 SDFHx1_ASAP7_75t_R a (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(n1));
 SDFHx1_ASAP7_75t_R \b$_DFF_P_  (.CLK(clk),
    .D(n1),
    .SE(se_buffered),
    .SI(n1),
    .QN(n2));
 BUFx2_ASAP7_75t_R chain_buffer (.A(n2),
    .Y(n5));
 BUFx4f_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(se_buffered));
 SDFHx2_ASAP7_75t_L c (.CLK(clk),
    .D(n2),
    .SE(se_buffered),
    .SI(scan_in[1]),
    .QN(n3));
 INVx1_ASAP7_75t_R chain_inverter (.A(n3),
    .Y(n4));
 assign scan_out[0] = n5;
 assign scan_out[1] = n4;
endmodule
module top (clk,
    hclk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire t0;
 wire t1;
 wire t2;
 wire c1_out;
 wire out0;
 wire [1:0] middle;

 SDFHx1_ASAP7_75t_R h0 (.CLK(hclk),
    .D(1'b0),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(t0));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(hclk),
    .D(t0),
    .Q(t1));
 SDFHx1_ASAP7_75t_R c0 (.CLK(clk),
    .D(1'b0),
    .SE(scan_en),
    .SI(t0),
    .QN(t2));
 SDFHx1_ASAP7_75t_SL c1 (.CLK(clk),
    .D(1'b0),
    .SE(1'b1),
    .SI(scan_in[1]),
    .QN(c1_out));
 leaf \g_slice[0].u_slice  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({c1_out,
    t2}),
    .scan_out(middle));
 leaf \g_slice[1].u_slice  (.clk(clk),
    .scan_en(scan_en),
    .scan_in(middle),
    .scan_out({scan_out[1],
    out0}));
 BUFx2_ASAP7_75t_R output_buffer (.A(out0),
    .Y(scan_out[0]));
endmodule
