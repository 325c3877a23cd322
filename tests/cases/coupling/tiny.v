module rpe_top (clk,
    rst_n,
    hresetn,
    trst_n,
    test_mode,
    verdict_valid);
 input clk;
 input rst_n;
 input hresetn;
 input trst_n;
 input test_mode;
 output verdict_valid;

 wire spine_q;
 wire core_q;
 wire core_rst_n;
 wire tap_rst_n;

 SDFHx1_ASAP7_75t_L \u_request_spine.req_valid$_DFF_P_  (.CLK(clk),
    .D(core_rst_n),
    .QN(spine_q),
    .SE(test_mode),
    .SI(hresetn));
 BUFx2_ASAP7_75t_L output1 (.A(spine_q),
    .Y(verdict_valid));
 SDFHx1_ASAP7_75t_L \u_ctrl.u_reset_sync.u_sync.stage[1]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(core_q),
    .SE(test_mode),
    .SI(hresetn));
 INVx2_ASAP7_75t_L reset1 (.A(core_q),
    .Y(core_rst_n));
 OR2x2_ASAP7_75t_L tap1 (.A(trst_n),
    .B(test_mode),
    .Y(tap_rst_n));
 DFFASRHQNx1_ASAP7_75t_L \u_ctrl.u_tap.state[0]$_DFF_PN0_  (.CLK(clk),
    .D(hresetn),
    .RESETN(tap_rst_n),
    .SETN(test_mode));
endmodule
