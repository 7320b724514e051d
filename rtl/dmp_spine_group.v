module dmp_spine_group (
    input clk,
    input rst_n,
    input scan_en,
    input cr_valid,
    input cr_block_start,
    input [63:0] cr_data,
    output in_start,
    input [2:0] delay,
    input locked,
    output tap_start,
    input forward,
    output reg aligned_valid,
    output reg aligned_block_start,
    output reg [63:0] aligned_data,
    input part_cfg_ready,
    output reg ready,
    input part_dec_valid,
    input part_dec_block_start,
    input [223:0] part_dec_data,
    output reg dec_valid,
    output reg dec_block_start,
    output reg [223:0] dec_data
);

    // input register
    reg in_valid;
    reg in_block_start;
    reg [63:0] in_data;
    wire in_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_block_start <= 1'b0;
        end else begin
            in_valid <= cr_valid;
            in_block_start <= cr_block_start;
        end
    end

    dmp_clock_gate u_in_gate (
        .clk(clk),
        .enable(cr_valid | ~rst_n),
        .scan_en(scan_en),
        .gclk(in_clk)
    );

    always @(posedge in_clk) begin
        in_data <= rst_n ? cr_data : 64'd0;
    end

    assign in_start = in_valid & in_block_start;

    // delay line, entry k holds the input register k + 1 cycles late
    reg [6:0] line_valid;
    reg [6:0] line_block_start;
    wire [65:0] stage [0:7];

    assign stage[0] = {in_valid, in_block_start, in_data};

    always @(posedge clk) begin
        if (!rst_n) begin
            line_valid <= 7'd0;
            line_block_start <= 7'd0;
        end else begin
            line_valid <= {line_valid[5:0], in_valid};
            line_block_start <= {line_block_start[5:0], in_block_start};
        end
    end

    genvar k;
    generate
        for (k = 0; k < 7; k = k + 1) begin : g_entry
            reg [63:0] line_data;
            wire entry_clk;

            // while locked, entries at and beyond the tap are never read,
            // so they stop; a lock's delay is at most its offset in the
            // window, and the line runs throughout the window
            dmp_clock_gate u_gate (
                .clk(clk),
                .enable((stage[k][65] & (~locked | (k < delay))) | ~rst_n),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk) begin
                line_data <= rst_n ? stage[k][63:0] : 64'd0;
            end

            assign stage[k + 1] = {line_valid[k], line_block_start[k], line_data};
        end
    endgenerate

    // tap and aligned register
    wire [65:0] tap = stage[delay];
    wire tap_valid = tap[65];
    wire aligned_clk;

    assign tap_start = tap[65] & tap[64];

    always @(posedge clk) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
            aligned_block_start <= 1'b0;
        end else begin
            aligned_valid <= tap_valid & forward;
            aligned_block_start <= tap_start & forward;
        end
    end

    // the data register follows the tap while not forwarding, because the
    // partition reads it only with valid and the global forward decision
    // would otherwise sit in the gate's enable path
    dmp_clock_gate u_aligned_gate (
        .clk(clk),
        .enable(tap_valid | ~rst_n),
        .scan_en(scan_en),
        .gclk(aligned_clk)
    );

    always @(posedge aligned_clk) begin
        aligned_data <= rst_n ? tap[63:0] : 64'd0;
    end

    // partition status
    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
        end else begin
            ready <= part_cfg_ready;
        end
    end

    // output register
    wire dec_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_valid <= 1'b0;
            dec_block_start <= 1'b0;
        end else begin
            dec_valid <= part_dec_valid;
            dec_block_start <= part_dec_block_start;
        end
    end

    dmp_clock_gate u_dec_gate (
        .clk(clk),
        .enable(part_dec_valid | ~rst_n),
        .scan_en(scan_en),
        .gclk(dec_clk)
    );

    always @(posedge dec_clk) begin
        dec_data <= rst_n ? part_dec_data : 224'd0;
    end

endmodule
