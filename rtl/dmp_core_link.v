module dmp_core_link (
    input clk,
    input rst_n,
    input ring_rst_n,
    input config_req,
    input [35:0] config_hold,
    output config_ack,
    output reg cfg_ready,
    output reg [31:0] cfg_gain,
    output reg [3:0] cfg_scale,
    input [15:0] short_blocks,
    input [15:0] dropped_records,
    input [15:0] blocks_completed,
    output status_req,
    output [48:0] status_hold,
    input status_ack
);

    // configuration receiver; the held data is stable while the request is new
    wire ring_rst_sync_n;
    wire config_rst_n;
    wire config_take;

    dmp_sync2 u_ring_rst_sync (
        .clk(clk),
        .d(ring_rst_n),
        .q(ring_rst_sync_n)
    );

    // the ring side's request is unknown until the ring reset has acted, so
    // the receiver also stays in reset while the ring reset is seen
    assign config_rst_n = rst_n & ring_rst_sync_n;

    dmp_toggle_rx u_config_rx (
        .clk(clk),
        .rst_n(config_rst_n),
        .req_async(config_req),
        .take(config_take),
        .ack(config_ack)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ready <= 1'b0;
        end else if (config_take) begin
            cfg_ready <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (config_take) begin
            cfg_gain <= config_hold[31:0];
            cfg_scale <= config_hold[35:32];
        end
    end

    // status sender, a new snapshot whenever the last one is acknowledged;
    // cfg_ready low in a snapshot asks the ring side for the configuration,
    // and the sender's own idle test is all the load needs. The synchronized
    // ring reset flushes its request: it falls within four clk cycles of the
    // pin, before the ring node's registered reset, and rises before that
    // reset releases, so the ring node is held for the whole flush apart from
    // one edge at its start, at which the held data has not changed
    dmp_toggle_tx #(
        .WIDTH(49)
    ) u_status_tx (
        .clk(clk),
        .rst_n(rst_n),
        .flush(~ring_rst_sync_n),
        .load(1'b1),
        .data_in({cfg_ready, blocks_completed, dropped_records, short_blocks}),
        .ack_async(status_ack),
        /* verilator lint_off PINCONNECTEMPTY */
        .idle(),
        /* verilator lint_on PINCONNECTEMPTY */
        .req(status_req),
        .data_hold(status_hold)
    );

endmodule
