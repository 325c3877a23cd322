// scan_small.v with the scan enable of one flop in chain 1 tied low,
// so the chain traces but does not shift
module scan_block (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in0;
 wire q0;
 wire q1;
 wire q2;
 wire q2_bar;
 wire q3;
 wire q4;
 wire zero;

 TIELOx1_ASAP7_75t_L tie (.L(zero));
 BUFx2_ASAP7_75t_L hold0 (.A(scan_in[0]),
    .Y(in0));
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk),
    .QN(q0),
    .D(zero),
    .SE(scan_en),
    .SI(in0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk),
    .QN(q1),
    .D(zero),
    .SE(scan_en),
    .SI(q0));
 BUFx2_ASAP7_75t_L out0 (.A(q1),
    .Y(scan_out[0]));
 SDFHx2_ASAP7_75t_SL f2 (.CLK(clk),
    .QN(q2),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_L split (.A(q2),
    .Y(q2_bar));
 SDFHx1_ASAP7_75t_L f3 (.CLK(clk),
    .QN(q3),
    .D(zero),
    .SE(zero),
    .SI(q2_bar));
 SDFHx1_ASAP7_75t_L f4 (.CLK(clk),
    .QN(q4),
    .D(zero),
    .SE(scan_en),
    .SI(q3));
 assign scan_out[1] = q4;
endmodule

module scan_top (clk,
    hclk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input hclk;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire [1:0] first_out;
 wire [1:0] second_out;
 wire gated;
 wire lockup;
 wire t0;
 wire t1;
 wire zero;

 TIELOx1_ASAP7_75t_L tie (.L(zero));
 scan_block \g_block[0].u_block  (.clk(clk),
    .scan_en(scan_en),
    .scan_in({scan_in[1], scan_in[0]}),
    .scan_out(first_out));
 scan_block \g_block[1].u_block  (.clk(clk),
    .scan_en(scan_en),
    .scan_in(first_out),
    .scan_out({second_out[1], second_out[0]}));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(zero),
    .SE(test_mode),
    .GCLK(gated));
 SDFHx1_ASAP7_75t_L t0_reg (.CLK(gated),
    .QN(t0),
    .D(zero),
    .SE(scan_en),
    .SI(second_out[0]));
 BUFx2_ASAP7_75t_L out0 (.A(t0),
    .Y(scan_out[0]));
 assign scan_out[1] = second_out[1];
 DLLx1_ASAP7_75t_L lockup_latch (.CLK(clk),
    .D(scan_in[2]),
    .Q(lockup));
 SDFHx1_ASAP7_75t_L t1_reg (.CLK(hclk),
    .QN(t1),
    .D(zero),
    .SE(scan_en),
    .SI(lockup));
 assign scan_out[2] = t1;
endmodule
