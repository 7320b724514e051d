module dmp_front_end (
    input clk,
    input rst_n,
    input scan_en,
    input cfg_ready,
    input [31:0] cfg_gain,
    input [3:0] cfg_scale,
    input cr_valid,
    input cr_block_start,
    input [63:0] cr_data,
    output reg in_valid,
    output reg in_start,
    output reg [3:0] start_scale,
    input write_now,
    input [6:0] write_word,
    input write_high,
    output write_valid,
    output [6:0] write_address,
    output write_upper,
    output [127:0] records
);

    // input register; a block start takes the configuration held at this edge
    reg [31:0] start_gain;
    wire accept_start = cr_valid & cr_block_start & cfg_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_start <= 1'b0;
        end else begin
            in_valid <= cr_valid & cfg_ready;
            in_start <= cr_block_start;
        end
    end

    always @(posedge clk) begin
        if (accept_start) begin
            start_gain <= cfg_gain;
            start_scale <= cfg_scale;
        end
    end

    // destination of each record, carried beside the lanes
    reg [5:1] record_valid;
    reg [3:1] record_start;
    reg [6:0] record_word [1:5];
    reg [5:1] record_high;
    wire word_clk;
    integer k;

    always @(posedge clk) begin
        if (!rst_n) begin
            record_valid <= 5'd0;
            record_start <= 3'd0;
        end else begin
            record_valid <= {record_valid[4:1], write_now};
            record_start <= {record_start[2:1], write_now & in_start};
        end
    end

    // the whole pipe shifts while any stage holds a record
    dmp_clock_gate u_word_gate (
        .clk(clk),
        .enable(write_now | (|record_valid[4:1]) | ~rst_n),
        .scan_en(scan_en),
        .gclk(word_clk)
    );

    always @(posedge word_clk) begin
        record_word[1] <= write_word;
        record_high[1] <= write_high;
        for (k = 2; k < 6; k = k + 1) begin
            record_word[k] <= record_word[k-1];
            record_high[k] <= record_high[k-1];
        end
    end

    assign write_valid = record_valid[5];
    assign write_address = record_word[5];
    assign write_upper = record_high[5];

    // lanes
    genvar g;
    wire [5:0] stage_enable = {record_valid[4:1], write_now, cr_valid} | {6{~rst_n}};

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane
            dmp_lane u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .stage_enable(stage_enable),
                .symbol(cr_data[16*g +: 16]),
                .gain_load(record_start[3]),
                .start_gain(start_gain[8*g +: 8]),
                .record(records[32*g +: 32])
            );
        end
    endgenerate

endmodule
