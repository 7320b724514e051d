module dmp_bank (
    input clk,
    input rst_n,
    input scan_en,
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

    // macro selects
    wire read_low_now = ren & ~raddr[6];
    wire read_high_now = ren & raddr[6];
    wire write_low_now = wen & ~waddr[6];
    wire write_high_now = wen & waddr[6];

    // macro clocks, each running only in the cycles that use it
    wire read_clk_low;
    wire read_clk_high;
    wire write_clk_low;
    wire write_clk_high;

    dmp_clock_gate u_read_gate_low (
        .clk(clk),
        .enable(read_low_now | ~rst_n),
        .scan_en(scan_en),
        .gclk(read_clk_low)
    );

    dmp_clock_gate u_write_gate_low (
        .clk(clk),
        .enable(write_low_now | ~rst_n),
        .scan_en(scan_en),
        .gclk(write_clk_low)
    );

    dmp_clock_gate u_read_gate_high (
        .clk(clk),
        .enable(read_high_now | ~rst_n),
        .scan_en(scan_en),
        .gclk(read_clk_high)
    );

    dmp_clock_gate u_write_gate_high (
        .clk(clk),
        .enable(write_high_now | ~rst_n),
        .scan_en(scan_en),
        .gclk(write_clk_high)
    );

    fakeregfile_64x64 u_low (
        .rclk(read_clk_low),
        .wclk(write_clk_low),
        .ren_in(read_low_now),
        .raddr_in(raddr[5:0]),
        .rdata_out(rdata_low),
        .wen_in(write_low_now),
        .waddr_in(waddr[5:0]),
        .wdata_in(wdata),
        .wmask_in(wmask)
    );

    fakeregfile_64x64 u_high (
        .rclk(read_clk_high),
        .wclk(write_clk_high),
        .ren_in(read_high_now),
        .raddr_in(raddr[5:0]),
        .rdata_out(rdata_high),
        .wen_in(write_high_now),
        .waddr_in(waddr[5:0]),
        .wdata_in(wdata),
        .wmask_in(wmask)
    );

endmodule
