module dmp_aligner (
    input clk,
    input rst_n,
    input ring_rst_n,
    input [7:0] in_start,
    input [7:0] tap_start,
    input [7:0] ready,
    output forward,
    output locked,
    output reg [23:0] delay,
    input status_ack,
    output status_req,
    output [44:0] status_hold
);

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WINDOW = 2'd1;
    localparam [1:0] STATE_EXTEND = 2'd2;
    localparam [1:0] STATE_LOCKED = 2'd3;

    reg [1:0] state;
    reg [3:0] offset;
    reg [7:0] seen;
    reg [23:0] window_skew;
    reg first_attempt;
    reg [23:0] skew;
    reg forwarding;
    reg mismatch;
    reg skew_over;
    reg missing;
    reg [15:0] aligned_blocks;

    // lock attempt
    wire window_open = (state == STATE_IDLE) && (in_start != 8'd0);
    wire in_window = window_open || (state == STATE_WINDOW);
    wire [2:0] window_offset = window_open ? 3'd0 : offset[2:0];
    wire [7:0] seen_before = window_open ? 8'd0 : seen;
    wire [7:0] seen_next = seen_before | in_start;
    wire lock_now = in_window && (seen_next == 8'hFF);
    wire window_fail = (state == STATE_WINDOW) && (offset == 4'd7) && !lock_now;
    wire extend_end = (state == STATE_EXTEND) && (offset == 4'd15);

    reg [23:0] window_skew_next;
    reg [23:0] delay_next;
    integer p;

    always @* begin
        for (p = 0; p < 8; p = p + 1) begin
            if (in_start[p] && !seen_before[p]) begin
                window_skew_next[3*p +: 3] = window_offset;
            end else begin
                window_skew_next[3*p +: 3] = window_skew[3*p +: 3];
            end
            delay_next[3*p +: 3] = window_offset - window_skew_next[3*p +: 3];
        end
    end

    // aligned block starts
    assign locked = state == STATE_LOCKED;
    wire aligned_all = tap_start == 8'hFF;
    wire aligned_partial = (tap_start != 8'd0) && !aligned_all;
    wire all_ready = ready == 8'hFF;

    assign forward = locked && !aligned_partial && (forwarding || (aligned_all && all_ready));

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            offset <= 4'd0;
            seen <= 8'd0;
            window_skew <= 24'd0;
            first_attempt <= 1'b1;
            skew <= 24'd0;
            delay <= 24'd0;
            mismatch <= 1'b0;
            skew_over <= 1'b0;
            missing <= 1'b0;
        end else begin
            if (window_open) begin
                offset <= 4'd1;
            end else if (state == STATE_WINDOW || state == STATE_EXTEND) begin
                offset <= offset + 4'd1;
            end

            if (in_window || state == STATE_EXTEND) begin
                seen <= seen_next;
            end

            if (in_window) begin
                window_skew <= window_skew_next;
            end

            if (lock_now) begin
                state <= STATE_LOCKED;
                first_attempt <= 1'b0;
                skew <= window_skew_next;
                delay <= delay_next;
            end else if (window_open) begin
                state <= STATE_WINDOW;
            end else if (window_fail) begin
                state <= STATE_EXTEND;
            end else if (extend_end) begin
                state <= STATE_IDLE;
                first_attempt <= 1'b0;
                if (!first_attempt && seen_next == 8'hFF) begin
                    skew_over <= 1'b1;
                end
                if (!first_attempt && seen_next != 8'hFF) begin
                    missing <= 1'b1;
                end
            end else if (locked && aligned_partial) begin
                state <= STATE_IDLE;
                first_attempt <= 1'b1;
                mismatch <= 1'b1;
            end
        end
    end

    // forwarding and count
    always @(posedge clk) begin
        if (!rst_n) begin
            forwarding <= 1'b0;
            aligned_blocks <= 16'd0;
        end else begin
            forwarding <= forward;
            if (forward && aligned_all) begin
                aligned_blocks <= aligned_blocks + 16'd1;
            end
        end
    end

    // status snapshot to the ring side
    wire [44:0] status = {aligned_blocks, skew, missing, skew_over, mismatch, forwarding, locked};

    // the top's synchronized ring reset, taken into clk, flushes the
    // sender's request: the ring node is held at once when the ring reset
    // falls, and leaves its reset a ring_clk edge after this flush ends
    wire ring_rst_sync_n;

    dmp_sync2 u_ring_rst_sync (
        .clk(clk),
        .d(ring_rst_n),
        .q(ring_rst_sync_n)
    );

    dmp_toggle_tx #(
        .WIDTH(45)
    ) u_status_tx (
        .clk(clk),
        .rst_n(rst_n),
        .flush(~ring_rst_sync_n),
        .load(1'b1),
        .data_in(status),
        .ack_async(status_ack),
        /* verilator lint_off PINCONNECTEMPTY */
        .idle(),
        /* verilator lint_on PINCONNECTEMPTY */
        .req(status_req),
        .data_hold(status_hold)
    );

endmodule
