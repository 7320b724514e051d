module dmp_part (a, b, y);
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire tie;

 NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(b), .Y(n1));
 NOR2x1_ASAP7_75t_SL u_nor (.A(a), .B(n1), .Y(n2));
 XOR2x1_ASAP7_75t_L u_xor (.A(n1), .B(n2), .Y(n3));
 BUFx2_ASAP7_75t_L u_buffer (.A(n3), .Y(n4));
 INVx1_ASAP7_75t_L u_inverter (.A(n4), .Y(n5));
 TIELOx1_ASAP7_75t_L u_tie (.L(tie));
 SDFHx1_ASAP7_75t_L \u_flop$_DFF_P_  (.CLK(a), .D(n5), .SE(tie), .SI(tie), .QN(y));
 fakeregfile_64x64 u_memory (.clk(a));
endmodule
