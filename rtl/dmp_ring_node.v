module dmp_ring_node (
    input ring_clk,
    input ring_rst_n,
    input ring_in_valid,
    input [31:0] ring_in_data,
    output reg ring_out_valid,
    output reg [31:0] ring_out_data,
    output config_req,
    output [35:0] config_hold,
    input config_ack,
    input status_req,
    input [48:0] status_hold,
    output status_ack
);

    localparam [35:0] CONFIG_RESET = {4'h6, 8'h10, 8'h10, 8'h10, 8'h10};

    // word fields
    wire word_write = ring_in_data[31];
    wire word_done = ring_in_data[30];
    wire [5:0] word_hop = ring_in_data[29:24];
    wire [7:0] word_address = ring_in_data[23:16];
    wire [15:0] word_data = ring_in_data[15:0];
    wire open_word = ring_in_valid & ~word_done;
    wire config_address = word_address <= 8'h04;
    wire status_address = (word_address >= 8'h08) & (word_address <= 8'h0b);
    wire serve = open_word & (word_hop == 6'd0) & (config_address | status_address);
    wire config_write = serve & word_write & config_address;

    // registers
    reg [7:0] gain [0:3];
    reg [3:0] scale;
    reg [15:0] short_blocks;
    reg [15:0] dropped_records;
    reg [15:0] blocks_completed;
    reg cfg_ready;
    reg [15:0] read_value;
    integer l;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            for (l = 0; l < 4; l = l + 1) begin
                gain[l] <= 8'h10;
            end
            scale <= 4'h6;
        end else if (config_write) begin
            for (l = 0; l < 4; l = l + 1) begin
                if (word_address[2:0] == l[2:0]) begin
                    gain[l] <= word_data[7:0];
                end
            end
            if (word_address[2]) begin
                scale <= word_data[3:0];
            end
        end
    end

    always @(*) begin
        case (word_address)
            8'h00: read_value = {8'd0, gain[0]};
            8'h01: read_value = {8'd0, gain[1]};
            8'h02: read_value = {8'd0, gain[2]};
            8'h03: read_value = {8'd0, gain[3]};
            8'h04: read_value = {12'd0, scale};
            8'h08: read_value = short_blocks;
            8'h09: read_value = dropped_records;
            8'h0a: read_value = blocks_completed;
            8'h0b: read_value = {15'd0, cfg_ready};
            default: read_value = 16'd0;
        endcase
    end

    // ring word register
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (serve) begin
                ring_out_data <= {word_write, 1'b1, word_hop, word_address, word_write ? word_data : read_value};
            end else if (open_word) begin
                ring_out_data <= {word_write, 1'b0, word_hop - 6'd1, word_address, word_data};
            end else begin
                ring_out_data <= ring_in_data;
            end
        end
    end

    // status copies
    wire status_take;

    dmp_toggle_rx u_status_rx (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        .req_async(status_req),
        .take(status_take),
        .ack(status_ack)
    );

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            short_blocks <= 16'd0;
            dropped_records <= 16'd0;
            blocks_completed <= 16'd0;
            cfg_ready <= 1'b0;
        end else if (status_take) begin
            short_blocks <= status_hold[15:0];
            dropped_records <= status_hold[31:16];
            blocks_completed <= status_hold[47:32];
            cfg_ready <= status_hold[48];
        end
    end

    // configuration sender: after a ring reset, after each write of a
    // configuration register, and whenever a snapshot shows the core
    // without a configuration
    reg send_pending;
    wire config_idle;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            send_pending <= 1'b1;
        end else begin
            send_pending <= config_write | (status_take & ~status_hold[48]) | (send_pending & ~config_idle);
        end
    end

    dmp_toggle_tx #(
        .WIDTH(36),
        .RESET_VALUE(CONFIG_RESET)
    ) u_config_tx (
        .clk(ring_clk),
        .rst_n(ring_rst_n),
        // the core's receiver is held from before this reset acts
        .flush(~ring_rst_n),
        .load(send_pending),
        .data_in({scale, gain[3], gain[2], gain[1], gain[0]}),
        .ack_async(config_ack),
        .idle(config_idle),
        .req(config_req),
        .data_hold(config_hold)
    );

endmodule
