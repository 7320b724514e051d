module dmp_buffer (
    input clk,
    input rst_n,
    input scan_en,
    input in_valid,
    input in_start,
    input [3:0] start_scale,
    output write_now,
    output [6:0] write_word,
    output write_high,
    input write_valid,
    input [6:0] write_address,
    input write_upper,
    input [127:0] records,
    output reg pair_valid,
    output reg pair_start,
    output reg [127:0] pair_records,
    output reg [3:0] block_scale,
    output reg [15:0] short_blocks,
    output reg [15:0] dropped_records,
    output reg [15:0] blocks_completed
);

    // fill control
    reg filling;
    reg fill_half;
    reg [6:0] fill_count;
    wire start_now = in_valid & in_start;
    wire continue_now = in_valid & ~in_start & filling;
    wire [6:0] write_count = start_now ? 7'd0 : fill_count;
    wire complete = continue_now & (fill_count == 7'd127);

    assign write_now = start_now | continue_now;
    assign write_word = {fill_half, write_count[5:0]};
    assign write_high = write_count[6];

    always @(posedge clk) begin
        if (!rst_n) begin
            filling <= 1'b0;
            fill_half <= 1'b0;
            fill_count <= 7'd0;
        end else if (start_now) begin
            filling <= 1'b1;
            fill_count <= 7'd1;
        end else if (continue_now) begin
            fill_count <= fill_count + 7'd1;
            if (complete) begin
                filling <= 1'b0;
                fill_half <= ~fill_half;
            end
        end
    end

    // status counters
    always @(posedge clk) begin
        if (!rst_n) begin
            short_blocks <= 16'd0;
            dropped_records <= 16'd0;
            blocks_completed <= 16'd0;
        end else begin
            if (start_now && filling && short_blocks != 16'hffff) begin
                short_blocks <= short_blocks + 16'd1;
            end
            if (in_valid && !in_start && !filling) begin
                dropped_records <= (dropped_records > 16'hfffb) ? 16'hffff : dropped_records + 16'd4;
            end
            if (complete) begin
                blocks_completed <= blocks_completed + 16'd1;
            end
        end
    end

    // drain start D = 2 cycles after the last write, which is 5 cycles
    // behind the fill control
    reg [5:0] done_delay;
    reg done_half;
    reg [3:0] done_scale;

    always @(posedge clk) begin
        if (!rst_n) begin
            done_delay <= 6'd0;
        end else begin
            done_delay <= {done_delay[4:0], complete};
        end
    end

    always @(posedge clk) begin
        if (complete) begin
            done_half <= fill_half;
            done_scale <= start_scale;
        end
    end

    // drain control, two code symbols a cycle
    reg drain_active;
    reg drain_half;
    reg [6:0] drain_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            drain_active <= 1'b0;
            drain_count <= 7'd0;
        end else if (done_delay[5]) begin
            drain_active <= 1'b1;
            drain_count <= 7'd0;
        end else if (drain_active) begin
            drain_count <= drain_count + 7'd1;
            if (drain_count == 7'd127) begin
                drain_active <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (done_delay[5]) begin
            drain_half <= done_half;
            block_scale <= done_scale;
        end
    end

    // banks: lane l writes bank l; drain cycle n reads banks 0 and 1 when
    // n is even, 2 and 3 when odd
    wire [63:0] write_mask = write_upper ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    wire [6:0] read_address = {drain_half, drain_count[6:1]};
    wire [63:0] read_data [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            dmp_bank u_bank (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .ren(drain_active & ((b < 2) ? ~drain_count[0] : drain_count[0])),
                .raddr(read_address),
                .rdata(read_data[b]),
                .wen(write_valid),
                .waddr(write_address),
                .wmask(write_mask),
                .wdata({2{records[32*b +: 32]}})
            );
        end
    endgenerate

    // read issue strobe and pair registers
    reg read_valid;
    reg read_start;
    reg read_odd;
    wire pair_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_start <= 1'b0;
            pair_valid <= 1'b0;
            pair_start <= 1'b0;
        end else begin
            read_valid <= drain_active;
            read_start <= drain_active & (drain_count == 7'd0);
            pair_valid <= read_valid;
            pair_start <= read_start;
        end
    end

    always @(posedge clk) begin
        if (drain_active) begin
            read_odd <= drain_count[0];
        end
    end

    dmp_clock_gate u_pair_gate (
        .clk(clk),
        .enable(read_valid | ~rst_n),
        .scan_en(scan_en),
        .gclk(pair_clk)
    );

    always @(posedge pair_clk) begin
        pair_records[63:0] <= read_odd ? read_data[2] : read_data[0];
        pair_records[127:64] <= read_odd ? read_data[3] : read_data[1];
    end

endmodule
