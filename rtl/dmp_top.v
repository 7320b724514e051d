module dmp_top (
    input clk,
    input ring_clk,
    input rst_n,
    input ring_rst_n,
    input [511:0] cr_data,
    input [7:0] cr_valid,
    input [7:0] cr_block_start,
    output [1791:0] dec_data,
    output [7:0] dec_valid,
    output [7:0] dec_block_start,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output reg ring_out_valid,
    output reg [31:0] ring_out_data,
    // indices 0 to 8 are the top's own chains, stitched in the flow
    /* verilator lint_off UNUSEDSIGNAL */
    input [80:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [80:0] scan_out,
    input scan_en,
    input test_mode
);

    // reset synchronizers and spine registers
    wire core_rst_sync_n;
    wire ring_rst_sync_n;
    reg [7:0] part_rst_n;
    reg [7:0] part_ring_rst_n;

    dmp_reset_sync u_core_reset_sync (
        .clk(clk),
        .rst_async_n(rst_n),
        .rst_sync_n(core_rst_sync_n)
    );

    dmp_reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .rst_async_n(ring_rst_n),
        .rst_sync_n(ring_rst_sync_n)
    );

    always @(posedge clk) begin
        part_rst_n <= {8{core_rst_sync_n}};
    end

    always @(posedge ring_clk) begin
        part_ring_rst_n <= {8{ring_rst_sync_n}};
    end

    // spine per lane group
    wire [7:0] in_start;
    wire [7:0] tap_start;
    wire [7:0] ready;
    wire [23:0] delay;
    wire forward;
    wire locked;
    wire [7:0] aligned_valid;
    wire [7:0] aligned_block_start;
    wire [511:0] aligned_data;
    wire [7:0] part_cfg_ready;
    wire [7:0] part_dec_valid;
    wire [7:0] part_dec_block_start;
    wire [1791:0] part_dec_data;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_group
            dmp_spine_group u_group (
                .clk(clk),
                .rst_n(part_rst_n[p]),
                .scan_en(scan_en),
                .cr_valid(cr_valid[p]),
                .cr_block_start(cr_block_start[p]),
                .cr_data(cr_data[64*p +: 64]),
                .in_start(in_start[p]),
                .delay(delay[3*p +: 3]),
                .tap_start(tap_start[p]),
                .locked(locked),
                .forward(forward),
                .aligned_valid(aligned_valid[p]),
                .aligned_block_start(aligned_block_start[p]),
                .aligned_data(aligned_data[64*p +: 64]),
                .part_cfg_ready(part_cfg_ready[p]),
                .ready(ready[p]),
                .part_dec_valid(part_dec_valid[p]),
                .part_dec_block_start(part_dec_block_start[p]),
                .part_dec_data(part_dec_data[224*p +: 224]),
                .dec_valid(dec_valid[p]),
                .dec_block_start(dec_block_start[p]),
                .dec_data(dec_data[224*p +: 224])
            );
        end
    endgenerate

    // block-start aligner and its status crossing
    wire status_req;
    wire [44:0] status_hold;
    wire status_ack;

    dmp_aligner u_aligner (
        .clk(clk),
        .rst_n(core_rst_sync_n),
        .ring_rst_n(ring_rst_sync_n),
        .in_start(in_start),
        .tap_start(tap_start),
        .ready(ready),
        .forward(forward),
        .locked(locked),
        .delay(delay),
        .status_ack(status_ack),
        .status_req(status_req),
        .status_hold(status_hold)
    );

    // register ring, chain index p + 1 leaves partition p
    wire [8:0] chain_valid;
    wire [287:0] chain_data;

    dmp_top_node u_node (
        .ring_clk(ring_clk),
        .rst_n(ring_rst_sync_n),
        .in_valid(ring_in_valid),
        .in_data(ring_in_data),
        .out_valid(chain_valid[0]),
        .out_data(chain_data[31:0]),
        .status_req(status_req),
        .status_hold(status_hold),
        .status_ack(status_ack)
    );

    // partitions
    dmp_part u_part0 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[0]),
        .ring_rst_n(part_ring_rst_n[0]),
        .cr_data(aligned_data[63:0]),
        .cr_valid(aligned_valid[0]),
        .cr_block_start(aligned_block_start[0]),
        .dec_data(part_dec_data[223:0]),
        .dec_valid(part_dec_valid[0]),
        .dec_block_start(part_dec_block_start[0]),
        .cfg_ready(part_cfg_ready[0]),
        .ring_in_valid(chain_valid[0]),
        .ring_in_data(chain_data[31:0]),
        .ring_out_valid(chain_valid[1]),
        .ring_out_data(chain_data[63:32]),
        .scan_in(scan_in[17:9]),
        .scan_out(scan_out[17:9]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    dmp_part u_part1 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[1]),
        .ring_rst_n(part_ring_rst_n[1]),
        .cr_data(aligned_data[127:64]),
        .cr_valid(aligned_valid[1]),
        .cr_block_start(aligned_block_start[1]),
        .dec_data(part_dec_data[447:224]),
        .dec_valid(part_dec_valid[1]),
        .dec_block_start(part_dec_block_start[1]),
        .cfg_ready(part_cfg_ready[1]),
        .ring_in_valid(chain_valid[1]),
        .ring_in_data(chain_data[63:32]),
        .ring_out_valid(chain_valid[2]),
        .ring_out_data(chain_data[95:64]),
        .scan_in(scan_in[26:18]),
        .scan_out(scan_out[26:18]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    dmp_part u_part2 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[2]),
        .ring_rst_n(part_ring_rst_n[2]),
        .cr_data(aligned_data[191:128]),
        .cr_valid(aligned_valid[2]),
        .cr_block_start(aligned_block_start[2]),
        .dec_data(part_dec_data[671:448]),
        .dec_valid(part_dec_valid[2]),
        .dec_block_start(part_dec_block_start[2]),
        .cfg_ready(part_cfg_ready[2]),
        .ring_in_valid(chain_valid[2]),
        .ring_in_data(chain_data[95:64]),
        .ring_out_valid(chain_valid[3]),
        .ring_out_data(chain_data[127:96]),
        .scan_in(scan_in[35:27]),
        .scan_out(scan_out[35:27]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    dmp_part u_part3 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[3]),
        .ring_rst_n(part_ring_rst_n[3]),
        .cr_data(aligned_data[255:192]),
        .cr_valid(aligned_valid[3]),
        .cr_block_start(aligned_block_start[3]),
        .dec_data(part_dec_data[895:672]),
        .dec_valid(part_dec_valid[3]),
        .dec_block_start(part_dec_block_start[3]),
        .cfg_ready(part_cfg_ready[3]),
        .ring_in_valid(chain_valid[3]),
        .ring_in_data(chain_data[127:96]),
        .ring_out_valid(chain_valid[4]),
        .ring_out_data(chain_data[159:128]),
        .scan_in(scan_in[44:36]),
        .scan_out(scan_out[44:36]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    dmp_part u_part4 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[4]),
        .ring_rst_n(part_ring_rst_n[4]),
        .cr_data(aligned_data[319:256]),
        .cr_valid(aligned_valid[4]),
        .cr_block_start(aligned_block_start[4]),
        .dec_data(part_dec_data[1119:896]),
        .dec_valid(part_dec_valid[4]),
        .dec_block_start(part_dec_block_start[4]),
        .cfg_ready(part_cfg_ready[4]),
        .ring_in_valid(chain_valid[4]),
        .ring_in_data(chain_data[159:128]),
        .ring_out_valid(chain_valid[5]),
        .ring_out_data(chain_data[191:160]),
        .scan_in(scan_in[53:45]),
        .scan_out(scan_out[53:45]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    dmp_part u_part5 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[5]),
        .ring_rst_n(part_ring_rst_n[5]),
        .cr_data(aligned_data[383:320]),
        .cr_valid(aligned_valid[5]),
        .cr_block_start(aligned_block_start[5]),
        .dec_data(part_dec_data[1343:1120]),
        .dec_valid(part_dec_valid[5]),
        .dec_block_start(part_dec_block_start[5]),
        .cfg_ready(part_cfg_ready[5]),
        .ring_in_valid(chain_valid[5]),
        .ring_in_data(chain_data[191:160]),
        .ring_out_valid(chain_valid[6]),
        .ring_out_data(chain_data[223:192]),
        .scan_in(scan_in[62:54]),
        .scan_out(scan_out[62:54]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    dmp_part u_part6 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[6]),
        .ring_rst_n(part_ring_rst_n[6]),
        .cr_data(aligned_data[447:384]),
        .cr_valid(aligned_valid[6]),
        .cr_block_start(aligned_block_start[6]),
        .dec_data(part_dec_data[1567:1344]),
        .dec_valid(part_dec_valid[6]),
        .dec_block_start(part_dec_block_start[6]),
        .cfg_ready(part_cfg_ready[6]),
        .ring_in_valid(chain_valid[6]),
        .ring_in_data(chain_data[223:192]),
        .ring_out_valid(chain_valid[7]),
        .ring_out_data(chain_data[255:224]),
        .scan_in(scan_in[71:63]),
        .scan_out(scan_out[71:63]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    dmp_part u_part7 (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(part_rst_n[7]),
        .ring_rst_n(part_ring_rst_n[7]),
        .cr_data(aligned_data[511:448]),
        .cr_valid(aligned_valid[7]),
        .cr_block_start(aligned_block_start[7]),
        .dec_data(part_dec_data[1791:1568]),
        .dec_valid(part_dec_valid[7]),
        .dec_block_start(part_dec_block_start[7]),
        .cfg_ready(part_cfg_ready[7]),
        .ring_in_valid(chain_valid[7]),
        .ring_in_data(chain_data[255:224]),
        .ring_out_valid(chain_valid[8]),
        .ring_out_data(chain_data[287:256]),
        .scan_in(scan_in[80:72]),
        .scan_out(scan_out[80:72]),
        .scan_en(scan_en),
        .test_mode(test_mode)
    );

    assign scan_out[8:0] = 9'd0;

    // return register
    always @(posedge ring_clk) begin
        if (!ring_rst_sync_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end else begin
            ring_out_valid <= chain_valid[8];
            if (chain_valid[8]) begin
                ring_out_data <= chain_data[287:256];
            end
        end
    end

endmodule
