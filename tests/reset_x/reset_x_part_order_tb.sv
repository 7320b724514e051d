`timescale 1ns/1ps

module reset_x_part_order_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    wire [223:0] dec_data;
    wire dec_valid;
    wire dec_block_start;
    wire cfg_ready;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [8:0] scan_out;
    int errors = 0;
    bit core_check = 1'b0;
    bit ring_check = 1'b0;

    dmp_part dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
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

    always #0.485 clk = ~clk;

    initial begin
        #2.7;
        forever #5 ring_clk = ~ring_clk;
    end

    always @(negedge clk)
        if (core_check && errors < 10 && $isunknown({dec_valid, dec_block_start, cfg_ready})) begin
            $error("RESET-X FAIL dmp_part dec_valid %b dec_block_start %b cfg_ready %b at %0t",
                dec_valid, dec_block_start, cfg_ready, $realtime);
            errors++;
        end

    always @(negedge ring_clk)
        if (ring_check && errors < 10 && $isunknown({ring_out_valid, ring_out_data})) begin
            $error("RESET-X FAIL dmp_part ring_out_valid %b ring_out_data %h at %0t", ring_out_valid, ring_out_data, $realtime);
            errors++;
        end

    // the ring reset must have cleared the ring side's toggles before the
    // core leaves its reset, or the core's receivers sample unknown
    // requests: the ring reset's register and the two stages behind it take
    // three ring_clk edges, and the core's receivers three clk edges more
    initial begin
        #3.1;
        ring_rst_n = 1'b0;
        rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        repeat (6) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        core_check = 1'b1;
        repeat (6) @(posedge ring_clk);
        #3;
        ring_rst_n = 1'b1;
        ring_check = 1'b1;
        repeat (40) @(posedge ring_clk);
        if (errors == 0)
            $display("RESET-X PASS dmp_part");
        $finish;
    end

endmodule
