module scan_shift_part_tb;
    import scan_chains::*;

    logic clk;
    logic ring_clk;
    logic [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    scan_shift_check u_check (
        .clk(clk),
        .ring_clk(ring_clk),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    dmp_part u_part (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(1'b1),
        .ring_rst_n(1'b1),
        .test_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .cr_data('0),
        .cr_valid(1'b0),
        .cr_block_start(1'b0),
        .ring_in_data('0),
        .ring_in_valid(1'b0),
        .dec_data(),
        .dec_valid(),
        .dec_block_start(),
        .cfg_ready(),
        .ring_out_data(),
        .ring_out_valid()
    );

endmodule
