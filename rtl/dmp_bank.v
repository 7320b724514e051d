module dmp_bank (
    input clk,
    input ren,
    input [6:0] raddr,
    output [63:0] rdata,
    input wen,
    input [6:0] waddr,
    input [63:0] wmask,
    input [63:0] wdata
);

    wire [63:0] rdata_low;
    wire [63:0] rdata_high;
    reg read_high;

    always @(posedge clk) begin
        if (ren) begin
            read_high <= raddr[6];
        end
    end

    assign rdata = read_high ? rdata_high : rdata_low;

    fakeregfile_64x64 u_low (
        .rclk(clk),
        .wclk(clk),
        .ren_in(ren & ~raddr[6]),
        .raddr_in(raddr[5:0]),
        .rdata_out(rdata_low),
        .wen_in(wen & ~waddr[6]),
        .waddr_in(waddr[5:0]),
        .wdata_in(wdata),
        .wmask_in(wmask)
    );

    fakeregfile_64x64 u_high (
        .rclk(clk),
        .wclk(clk),
        .ren_in(ren & raddr[6]),
        .raddr_in(raddr[5:0]),
        .rdata_out(rdata_high),
        .wen_in(wen & waddr[6]),
        .waddr_in(waddr[5:0]),
        .wdata_in(wdata),
        .wmask_in(wmask)
    );

endmodule
