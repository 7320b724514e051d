module dmp_bank (clk, raddr, waddr, wdata, rdata);
  input clk;
  input [6:0] raddr;
  input [6:0] waddr;
  input [63:0] wdata;
  output [63:0] rdata;

  fakeregfile_128x64 u_memory (.clk(clk), .rd_addr_in(raddr), .wr_addr_in(waddr), .w_data_in(wdata), .rd_out(rdata));
endmodule
