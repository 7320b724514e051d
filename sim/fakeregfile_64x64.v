module fakeregfile_64x64 (
    input rclk,
    input wclk,
    input ren_in,
    input [5:0] raddr_in,
    output reg [63:0] rdata_out,
    input wen_in,
    input [5:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in
);

    reg [63:0] memory [0:63];

    // read of a word written in the same cycle is unknown
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= 64'bx;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
