`timescale 1ns/1ps

module reset_x_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n;
    logic ring_rst_n;
    wire [1791:0] dec_data;
    wire [7:0] dec_valid;
    wire [7:0] dec_block_start;
    wire ring_out_valid;
    wire [31:0] ring_out_data;
    wire [80:0] scan_out;
    int errors = 0;
    bit core_check = 1'b0;
    bit ring_check = 1'b0;

    dmp_top dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .cr_data(512'd0),
        .cr_valid(8'd0),
        .cr_block_start(8'd0),
        .dec_data(dec_data),
        .dec_valid(dec_valid),
        .dec_block_start(dec_block_start),
        .ring_in_valid(1'b0),
        .ring_in_data(32'd0),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_in(81'd0),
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
        if (core_check && errors < 10) begin
            if ($isunknown(dec_valid)) begin
                $error("RESET-X FAIL dmp_top dec_valid %b at %0t", dec_valid, $realtime);
                errors++;
            end
            if ($isunknown(dec_block_start)) begin
                $error("RESET-X FAIL dmp_top dec_block_start %b at %0t", dec_block_start, $realtime);
                errors++;
            end
        end

    always @(negedge ring_clk)
        if (ring_check && errors < 10 && $isunknown({ring_out_valid, ring_out_data})) begin
            $error("RESET-X FAIL dmp_top ring_out_valid %b ring_out_data %h at %0t", ring_out_valid, ring_out_data, $realtime);
            errors++;
        end

    // both resets at their minimum length, the ring reset first
    initial begin
        #3.1;
        ring_rst_n = 1'b0;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        core_check = 1'b1;
        repeat (4) @(posedge ring_clk);
        #3;
        ring_rst_n = 1'b1;
        ring_check = 1'b1;
        repeat (40) @(posedge ring_clk);
        if (errors == 0)
            $display("RESET-X PASS dmp_top");
        $finish;
    end

endmodule
