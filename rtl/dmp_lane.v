module dmp_lane (
    input clk,
    input scan_en,
    input [5:0] stage_enable,
    input [15:0] symbol,
    input gain_load,
    input [7:0] start_gain,
    output [31:0] record
);

    wire [5:0] stage_clk;

    genvar s;
    generate
        for (s = 0; s < 6; s = s + 1) begin : g_gate
            dmp_clock_gate u_gate (
                .clk(clk),
                .enable(stage_enable[s]),
                .scan_en(scan_en),
                .gclk(stage_clk[s])
            );
        end
    endgenerate

    // input register
    reg [15:0] symbol_reg;

    always @(posedge stage_clk[0]) begin
        symbol_reg <= symbol;
    end

    // stage 1: interval of each axis among the midpoints of the levels
    reg [7:0] coord1 [0:1];
    reg [5:0] region1 [0:1];
    integer a;

    always @(posedge stage_clk[1]) begin
        for (a = 0; a < 2; a = a + 1) begin
            coord1[a] <= symbol_reg[8*(1-a) +: 8];
            region1[a] <= interval(symbol_reg[8*(1-a) +: 8]);
        end
    end

    // stage 2: levels of each axis in distance order, with distances
    // relative to the nearest (near) and to the second nearest (second)
    wire [7:0] order [0:1];
    wire [9:0] sorted [0:1][0:3];
    reg [7:0] labels2 [0:1];
    reg [9:0] near2 [0:1][1:3];
    reg [9:0] second2 [0:1][2:3];

    genvar g;
    genvar k;
    generate
        for (g = 0; g < 2; g = g + 1) begin : g_axis
            wire signed [10:0] value = {{3{coord1[g][7]}}, coord1[g]};
            wire signed [10:0] triple = value + (value <<< 1);
            wire [10:0] level_excess [0:3];

            // (x - 32k)^2 = x^2 + 64 * (16k^2 - x*k), k = -3, -1, 1, 3
            assign level_excess[0] = 11'sd144 + triple;
            assign level_excess[1] = 11'sd16 + value;
            assign level_excess[2] = 11'sd16 - value;
            assign level_excess[3] = 11'sd144 - triple;
            assign order[g] = level_order(region1[g]);

            // differences are 0 to 768, so 10 bits of each term suffice
            for (k = 0; k < 4; k = k + 1) begin : g_sorted
                assign sorted[g][k] = level_excess[order[g][2*k +: 2]][9:0];
            end
        end
    endgenerate

    integer b;

    always @(posedge stage_clk[2]) begin
        for (b = 0; b < 2; b = b + 1) begin
            labels2[b] <= {gray(order[b][7:6]), gray(order[b][5:4]), gray(order[b][3:2]), gray(order[b][1:0])};
            near2[b][1] <= sorted[b][1] - sorted[b][0];
            near2[b][2] <= sorted[b][2] - sorted[b][0];
            near2[b][3] <= sorted[b][3] - sorted[b][0];
            second2[b][2] <= sorted[b][2] - sorted[b][1];
            second2[b][3] <= sorted[b][3] - sorted[b][1];
        end
    end

    // stage 3: the best four of 16 lie in row 0, column 0 or at (1, 1);
    // compare the row against the column and both against (1, 1)
    wire [1:0] gray_i0 = labels2[0][1:0];
    wire [1:0] gray_i1 = labels2[0][3:2];
    wire [1:0] gray_i2 = labels2[0][5:4];
    wire [1:0] gray_i3 = labels2[0][7:6];
    wire [3:1] row_tie = {gray_i3 < gray_i0, gray_i2 < gray_i0, gray_i1 < gray_i0};
    wire [3:2] cross_tie = {gray_i1 < gray_i3, gray_i1 < gray_i2};
    reg [8:0] row_first3;
    reg [3:0] cross_first3;
    reg [7:0] labels3 [0:1];
    reg [9:0] near3 [0:1][1:3];
    reg [9:0] cross3;
    integer i;
    integer j;
    integer d;

    always @(posedge stage_clk[3]) begin
        for (i = 1; i < 4; i = i + 1) begin
            for (j = 1; j < 4; j = j + 1) begin
                row_first3[3*(i-1) + j-1] <= ahead(near2[0][i], near2[1][j], row_tie[i]);
            end
        end
        cross_first3[0] <= ahead(near2[1][1], second2[0][2], cross_tie[2]);
        cross_first3[1] <= ahead(near2[1][1], second2[0][3], cross_tie[3]);
        cross_first3[2] <= ahead(near2[0][1], second2[1][2], row_tie[1]);
        cross_first3[3] <= ahead(near2[0][1], second2[1][3], row_tie[1]);
        cross3 <= near2[0][1] + near2[1][1];
        for (d = 0; d < 2; d = d + 1) begin
            labels3[d] <= labels2[d];
            near3[d][1] <= near2[d][1];
            near3[d][2] <= near2[d][2];
            near3[d][3] <= near2[d][3];
        end
    end

    // stage 4: rank the seven candidates and take ranks 0 to 2
    wire [8:0] row_first = row_first3;
    wire [3:0] cross_first = cross_first3;
    wire [2:0] rank [0:6];
    wire [3:0] candidate_label [0:6];
    wire [9:0] candidate_distance [0:6];

    assign rank[0] = count4(~row_first[0], ~row_first[1], ~row_first[2], 1'b0);
    assign rank[1] = 3'd1 + count4(~row_first[3], ~row_first[4], ~row_first[5], cross_first[0]);
    assign rank[2] = 3'd2 + count4(~row_first[6], ~row_first[7], ~row_first[8], cross_first[1]);
    assign rank[3] = count4(row_first[0], row_first[3], row_first[6], 1'b0);
    assign rank[4] = 3'd1 + count4(row_first[1], row_first[4], row_first[7], cross_first[2]);
    assign rank[5] = 3'd2 + count4(row_first[2], row_first[5], row_first[8], cross_first[3]);
    assign rank[6] = 3'd2 + count4(~cross_first[0], ~cross_first[1], ~cross_first[2], ~cross_first[3]);

    assign candidate_label[0] = {labels3[0][3:2], labels3[1][1:0]};
    assign candidate_label[1] = {labels3[0][5:4], labels3[1][1:0]};
    assign candidate_label[2] = {labels3[0][7:6], labels3[1][1:0]};
    assign candidate_label[3] = {labels3[0][1:0], labels3[1][3:2]};
    assign candidate_label[4] = {labels3[0][1:0], labels3[1][5:4]};
    assign candidate_label[5] = {labels3[0][1:0], labels3[1][7:6]};
    assign candidate_label[6] = {labels3[0][3:2], labels3[1][3:2]};

    assign candidate_distance[0] = near3[0][1];
    assign candidate_distance[1] = near3[0][2];
    assign candidate_distance[2] = near3[0][3];
    assign candidate_distance[3] = near3[1][1];
    assign candidate_distance[4] = near3[1][2];
    assign candidate_distance[5] = near3[1][3];
    assign candidate_distance[6] = cross3;

    reg [3:0] label_pick [1:3];
    reg [9:0] distance_pick [1:3];
    integer p;
    integer c;

    always @(*) begin
        for (p = 1; p < 4; p = p + 1) begin
            label_pick[p] = 4'd0;
            distance_pick[p] = 10'd0;
            for (c = 0; c < 7; c = c + 1) begin
                if (rank[c] == p[2:0] - 3'd1) begin
                    label_pick[p] = label_pick[p] | candidate_label[c];
                    distance_pick[p] = distance_pick[p] | candidate_distance[c];
                end
            end
        end
    end

    reg [3:0] label4 [0:3];
    reg [9:0] distance4 [1:3];
    reg [7:0] gain;
    integer e;

    always @(posedge stage_clk[4]) begin
        label4[0] <= {labels3[0][1:0], labels3[1][1:0]};
        for (e = 1; e < 4; e = e + 1) begin
            label4[e] <= label_pick[e];
            distance4[e] <= distance_pick[e];
        end
    end

    // the gain follows the block's first record into stage 4
    always @(posedge stage_clk[4]) begin
        if (gain_load) begin
            gain <= start_gain;
        end
    end

    // stage 5: min(31, (r * g) >> 12) with r = 64 times the distance
    reg [17:0] product [1:3];
    reg [30:0] record_reg;
    integer f;
    integer h;

    always @(*) begin
        for (f = 1; f < 4; f = f + 1) begin
            product[f] = distance4[f] * gain;
        end
    end

    always @(posedge stage_clk[5]) begin
        record_reg[15:0] <= {label4[3], label4[2], label4[1], label4[0]};
        for (h = 1; h < 4; h = h + 1) begin
            record_reg[16 + 5*(h-1) +: 5] <= (product[h][17:11] != 7'd0) ? 5'd31 : product[h][10:6];
        end
    end

    assign record = {1'b0, record_reg};

    // interval of x among -64, -32, 0, 32 and 64; at a midpoint the level
    // with the lower Gray code counts as nearer
    function [5:0] interval(input [7:0] x);
        reg signed [7:0] value;
        reg [4:0] below;
        begin
            value = x;
            below[0] = value <= -8'sd64;
            below[1] = value <= -8'sd32;
            below[2] = value <= 8'sd0;
            below[3] = value <= 8'sd32;
            below[4] = value < 8'sd64;
            interval[0] = below[0];
            interval[1] = ~below[0] & below[1];
            interval[2] = ~below[1] & below[2];
            interval[3] = ~below[2] & below[3];
            interval[4] = ~below[3] & below[4];
            interval[5] = ~below[4];
        end
    endfunction

    // level indices in distance order, nearest in bits 1:0
    function [7:0] level_order(input [5:0] region);
        begin
            level_order = ({8{region[0]}} & {2'd3, 2'd2, 2'd1, 2'd0})
                        | ({8{region[1]}} & {2'd3, 2'd2, 2'd0, 2'd1})
                        | ({8{region[2]}} & {2'd3, 2'd0, 2'd2, 2'd1})
                        | ({8{region[3]}} & {2'd0, 2'd3, 2'd1, 2'd2})
                        | ({8{region[4]}} & {2'd0, 2'd1, 2'd3, 2'd2})
                        | ({8{region[5]}} & {2'd0, 2'd1, 2'd2, 2'd3});
        end
    endfunction

    function [1:0] gray(input [1:0] index);
        begin
            gray = {index[1], index[1] ^ index[0]};
        end
    endfunction

    // first ahead of second, or equal with the tie to first
    function ahead(input [9:0] first, input [9:0] second, input tie);
        begin
            ahead = tie ? first <= second : first < second;
        end
    endfunction

    function [2:0] count4(input x0, input x1, input x2, input x3);
        begin
            count4 = {2'd0, x0} + {2'd0, x1} + {2'd0, x2} + {2'd0, x3};
        end
    endfunction

endmodule
