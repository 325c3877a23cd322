// three SLVT cells of five, over the third that is allowed
module slvt_over (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n0;
 wire n1;
 wire n2;
 wire n3;

 NAND2x1_ASAP7_75t_SL g0 (.A(a),
    .B(b),
    .Y(n0));
 INVx1_ASAP7_75t_SL g1 (.A(n0),
    .Y(n1));
 INVx1_ASAP7_75t_SL g2 (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L g3 (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_R g4 (.A(n3),
    .Y(y));
 TAPCELL_ASAP7_75t_L tap ();
endmodule
