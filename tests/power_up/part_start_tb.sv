`timescale 1ns/1ps

module part_start_tb;

    wire [223:0] dec_data;
    wire dec_valid;
    wire dec_block_start;
    wire cfg_ready;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [8:0] scan_out;

    // clocks stopped and both resets low, so every output shows the start
    // state of the register behind it
    dmp_part dut (
        .clk(1'b0),
        .ring_clk(1'b0),
        .rst_n(1'b0),
        .ring_rst_n(1'b0),
        .cr_data(64'd0),
        .cr_valid(1'b0),
        .cr_block_start(1'b0),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .dec_block_start(dec_block_start),
        .cfg_ready(cfg_ready),
        .ring_in_valid(1'b0),
        .ring_in_data(32'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_in(9'd0),
        .scan_out(scan_out),
        .scan_en(1'b0),
        .test_mode(1'b0)
    );

    function automatic logic [31:0] fold_outputs();
        logic [31:0] word;
        word = {ring_out_valid, dec_valid, dec_block_start, cfg_ready, 19'd0, scan_out} ^ ring_out_data;
        for (int k = 0; k < 7; k++)
            word = {word[30:0], word[31]} ^ dec_data[32*k +: 32];
        return word;
    endfunction

    initial begin
        #0.2;
        $display("dmp_part start state: outputs folded %h, ring_out_data %h, cfg_ready %b", fold_outputs(), ring_out_data, cfg_ready);
        $finish;
    end

endmodule
