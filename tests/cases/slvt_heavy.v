// A netlist with 4 SLVT cells of 10, over the 28% share
module slvt_heavy (a, b, y);
 input a;
 input b;
 output y;
 wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

 INVx1_ASAP7_75t_L u1 (.A(a), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(b), .Y(n2));
 NAND2xp5_ASAP7_75t_L u3 (.A(n1), .B(n2), .Y(n3));
 BUFx2_ASAP7_75t_SL u4 (.A(n3), .Y(n4));
 AND2x2_ASAP7_75t_L u5 (.A(n4), .B(a), .Y(n5));
 OR2x2_ASAP7_75t_SL u6 (.A(n5), .B(b), .Y(n6));
 INVx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 BUFx4_ASAP7_75t_SL u8 (.A(n7), .Y(n8));
 INVx1_ASAP7_75t_L u9 (.A(n8), .Y(n9));
 BUFx2_ASAP7_75t_L u10 (.A(n9), .Y(y));
 TAPCELL_ASAP7_75t_L tap1 ();
endmodule
