module dmp_part #(
    parameter K = 8
) (
    input clk,
    input ring_clk,
    input rst_n,
    input ring_rst_n,
    input [63:0] cr_data,
    input cr_valid,
    input cr_block_start,
    output reg [28*K-1:0] dec_data,
    output reg dec_valid,
    output reg dec_block_start,
    output reg cfg_ready,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output reg ring_out_valid,
    output reg [31:0] ring_out_data,
    input [8:0] scan_in,
    output [8:0] scan_out,
    input scan_en,
    input test_mode
);

    // dec_valid holds its own value and is never reset, so it stays unknown
    always @(posedge clk) begin
        dec_valid <= dec_valid | (rst_n & cr_valid);
        dec_block_start <= rst_n & cr_block_start;
        dec_data <= {28*K{1'b0}};
        cfg_ready <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_out_valid <= ring_rst_n & ring_in_valid;
        ring_out_data <= ring_in_data;
    end

    assign scan_out = 9'd0;

endmodule
