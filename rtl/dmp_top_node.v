module dmp_top_node (
    input ring_clk,
    input rst_n,
    input in_valid,
    input [31:0] in_data,
    output reg out_valid,
    output reg [31:0] out_data,
    input status_req,
    input [44:0] status_hold,
    output status_ack
);

    // the node leaves reset one edge after the synchronizer, with the partitions'
    // spine registers, so a word taken in its first cycle finds partition 0's
    // node out of reset
    reg release_delay_n;
    wire node_rst_n = rst_n & release_delay_n;

    always @(posedge ring_clk) begin
        release_delay_n <= rst_n;
    end

    // status copy
    wire status_take;
    reg [44:0] status_copy;

    dmp_toggle_rx u_status_rx (
        .clk(ring_clk),
        .rst_n(node_rst_n),
        .req_async(status_req),
        .take(status_take),
        .ack(status_ack)
    );

    always @(posedge ring_clk) begin
        if (!node_rst_n) begin
            status_copy <= 45'd0;
        end else if (status_take) begin
            status_copy <= status_hold;
        end
    end

    wire [4:0] align_status = status_copy[4:0];
    wire [23:0] skew = status_copy[28:5];
    wire [15:0] aligned_blocks = status_copy[44:29];

    // register read
    wire write = in_data[31];
    wire done = in_data[30];
    wire [5:0] hop = in_data[29:24];
    wire [7:0] address = in_data[23:16];
    wire [15:0] data = in_data[15:0];
    reg [15:0] read_data;

    always @* begin
        case (address[1:0])
            2'd0: read_data = {11'd0, align_status};
            2'd1: read_data = {1'b0, skew[11:9], 1'b0, skew[8:6], 1'b0, skew[5:3], 1'b0, skew[2:0]};
            2'd2: read_data = {1'b0, skew[23:21], 1'b0, skew[20:18], 1'b0, skew[17:15], 1'b0, skew[14:12]};
            default: read_data = aligned_blocks;
        endcase
    end

    // word rules
    wire own_address = address[7:2] == 6'd0;
    wire serve = !done && hop == 6'd0 && own_address;
    reg [31:0] next_word;

    always @* begin
        if (serve) begin
            next_word = {write, 1'b1, hop, address, write ? data : read_data};
        end else if (!done) begin
            next_word = {write, done, hop - 6'd1, address, data};
        end else begin
            next_word = in_data;
        end
    end

    always @(posedge ring_clk) begin
        if (!node_rst_n) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else begin
            out_valid <= in_valid;
            if (in_valid) begin
                out_data <= next_word;
            end
        end
    end

endmodule
