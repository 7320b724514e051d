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
    output [28*K-1:0] dec_data,
    output dec_valid,
    output dec_block_start,
    output cfg_ready,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output ring_out_valid,
    output [31:0] ring_out_data,
    // scan chains are stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input [8:0] scan_in,
    output [8:0] scan_out,
    input scan_en,
    input test_mode
    /* verilator lint_on UNUSEDSIGNAL */
);

    assign scan_out = 9'd0;

    // resets, registered once in their own domain
    reg core_rst_n;
    reg ring_node_rst_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    always @(posedge ring_clk) begin
        ring_node_rst_n <= ring_rst_n;
    end

    // front end
    wire [31:0] cfg_gain;
    wire [3:0] cfg_scale;
    wire in_valid;
    wire in_start;
    wire [3:0] start_scale;
    wire write_now;
    wire [6:0] write_word;
    wire write_high;
    wire write_valid;
    wire [6:0] write_address;
    wire write_upper;
    wire [127:0] records;

    dmp_front_end u_front_end (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .cfg_ready(cfg_ready),
        .cfg_gain(cfg_gain),
        .cfg_scale(cfg_scale),
        .cr_valid(cr_valid),
        .cr_block_start(cr_block_start),
        .cr_data(cr_data),
        .in_valid(in_valid),
        .in_start(in_start),
        .start_scale(start_scale),
        .write_now(write_now),
        .write_word(write_word),
        .write_high(write_high),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_upper(write_upper),
        .records(records)
    );

    // de-interleaving buffer
    wire pair_valid;
    wire pair_start;
    wire [127:0] pair_records;
    wire [3:0] drain_scale;
    wire [15:0] short_blocks;
    wire [15:0] dropped_records;
    wire [15:0] blocks_completed;

    dmp_buffer u_buffer (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_valid(in_valid),
        .in_start(in_start),
        .start_scale(start_scale),
        .write_now(write_now),
        .write_word(write_word),
        .write_high(write_high),
        .write_valid(write_valid),
        .write_address(write_address),
        .write_upper(write_upper),
        .records(records),
        .pair_valid(pair_valid),
        .pair_start(pair_start),
        .pair_records(pair_records),
        .block_scale(drain_scale),
        .short_blocks(short_blocks),
        .dropped_records(dropped_records),
        .blocks_completed(blocks_completed)
    );

    // merge engines
    wire list_valid;
    wire list_start;
    wire scale_load;
    wire [28*K*K-1:0] lists;

    dmp_merge #(
        .K(K)
    ) u_merge (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .pair_valid(pair_valid),
        .pair_start(pair_start),
        .pair_records(pair_records),
        .list_valid(list_valid),
        .list_start(list_start),
        .scale_load(scale_load),
        .lists(lists)
    );

    // output stage
    dmp_output #(
        .K(K)
    ) u_output (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .list_valid(list_valid),
        .list_start(list_start),
        .scale_load(scale_load),
        .drain_scale(drain_scale),
        .lists(lists),
        .dec_valid(dec_valid),
        .dec_block_start(dec_block_start),
        .dec_data(dec_data)
    );

    // crossings
    wire config_req;
    wire [35:0] config_hold;
    wire config_ack;
    wire status_req;
    wire [48:0] status_hold;
    wire status_ack;

    dmp_core_link u_core_link (
        .clk(clk),
        .rst_n(core_rst_n),
        .ring_rst_n(ring_rst_n),
        .config_req(config_req),
        .config_hold(config_hold),
        .config_ack(config_ack),
        .cfg_ready(cfg_ready),
        .cfg_gain(cfg_gain),
        .cfg_scale(cfg_scale),
        .short_blocks(short_blocks),
        .dropped_records(dropped_records),
        .blocks_completed(blocks_completed),
        .status_req(status_req),
        .status_hold(status_hold),
        .status_ack(status_ack)
    );

    // register ring node
    dmp_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_node_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .config_req(config_req),
        .config_hold(config_hold),
        .config_ack(config_ack),
        .status_req(status_req),
        .status_hold(status_hold),
        .status_ack(status_ack)
    );

endmodule
