module dmp_output #(
    parameter K = 8
) (
    input clk,
    input rst_n,
    input scan_en,
    input list_valid,
    input list_start,
    input scale_load,
    input [3:0] drain_scale,
    input [28*K*K-1:0] lists,
    output reg dec_valid,
    output reg dec_block_start,
    output reg [28*K-1:0] dec_data
);

    // engine pair q finishes every K-th cycle, in the order of the drain
    reg [K-1:0] output_next;
    reg [3:0] scale;

    always @(posedge clk) begin
        if (!rst_n) begin
            output_next <= {{(K-1){1'b0}}, 1'b1};
        end else if (list_valid) begin
            output_next <= {output_next[K-2:0], output_next[K-1]};
        end
    end

    always @(posedge clk) begin
        if (scale_load) begin
            scale <= drain_scale;
        end
    end

    // select the two finishing lists and normalize their metrics
    reg [28*K-1:0] selected;
    integer q;

    always @(*) begin
        selected = {28*K{1'b0}};
        for (q = 0; q < K; q = q + 1) begin
            selected = selected | ({28*K{output_next[q]}} & lists[28*K*q +: 28*K]);
        end
    end

    wire [28*K-1:0] normalized;

    genvar c;
    generate
        for (c = 0; c < 2 * K; c = c + 1) begin : g_candidate
            // the shift by 3 drops the low product bits
            /* verilator lint_off UNUSEDSIGNAL */
            wire [9:0] product = selected[14*c +: 6] * scale;
            /* verilator lint_on UNUSEDSIGNAL */

            assign normalized[14*c +: 14] = {selected[14*c + 6 +: 8], product[9] ? 6'd63 : product[8:3]};
        end
    endgenerate

    reg select_valid;
    reg select_start;
    reg [28*K-1:0] select_data;
    wire select_clk;
    wire data_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_start <= 1'b0;
            dec_valid <= 1'b0;
            dec_block_start <= 1'b0;
        end else begin
            select_valid <= list_valid;
            select_start <= list_start;
            dec_valid <= select_valid;
            dec_block_start <= select_start;
        end
    end

    dmp_clock_gate u_select_gate (
        .clk(clk),
        .enable(list_valid | ~rst_n),
        .scan_en(scan_en),
        .gclk(select_clk)
    );

    always @(posedge select_clk) begin
        select_data <= normalized;
    end

    // output register: zero from reset, held while no list is valid
    dmp_clock_gate u_data_gate (
        .clk(clk),
        .enable(select_valid | ~rst_n),
        .scan_en(scan_en),
        .gclk(data_clk)
    );

    always @(posedge data_clk) begin
        if (!rst_n) begin
            dec_data <= {28*K{1'b0}};
        end else begin
            dec_data <= select_data;
        end
    end

endmodule
