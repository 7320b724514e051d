module dmp_part (a, y);
 input a;
 output y;

 NAND2x1_ASAP7_75t_L u_nand (.A(a), .B(a), .Y(y));
 always @(posedge a) y <= a;
endmodule
