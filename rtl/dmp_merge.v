module dmp_merge #(
    parameter K = 8
) (
    input clk,
    input rst_n,
    input scan_en,
    input pair_valid,
    input pair_start,
    // bit 31 of every record is zero
    /* verilator lint_off UNUSEDSIGNAL */
    input [127:0] pair_records,
    /* verilator lint_on UNUSEDSIGNAL */
    output list_valid,
    output list_start,
    output scale_load,
    output [28*K*K-1:0] lists
);

    localparam GROUPS = (K + 3) / 4;

    // joint metrics of each slot, row i of record A, column j of record B
    wire [95:0] joint [0:1];

    genvar s;
    genvar i;
    genvar j;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            wire [5:0] metric_a [0:3];
            wire [5:0] metric_b [0:3];

            assign metric_a[0] = 6'd0;
            assign metric_b[0] = 6'd0;

            for (i = 1; i < 4; i = i + 1) begin : g_metric
                assign metric_a[i] = {1'b0, pair_records[64*s + 16 + 5*(i-1) +: 5]};
                assign metric_b[i] = {1'b0, pair_records[64*s + 48 + 5*(i-1) +: 5]};
            end

            for (i = 0; i < 4; i = i + 1) begin : g_row
                for (j = 0; j < 4; j = j + 1) begin : g_column
                    assign joint[s][24*i + 6*j +: 6] = metric_a[i] + metric_b[j];
                end
            end
        end
    endgenerate

    // engine pair q takes the pairs of every K-th drain cycle, across blocks
    reg [K-1:0] engine_next;
    reg [K-1:0] engine_load;
    reg load_valid;
    reg load_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            engine_next <= {{(K-1){1'b0}}, 1'b1};
            engine_load <= {K{1'b0}};
            load_valid <= 1'b0;
            load_start <= 1'b0;
        end else begin
            if (pair_valid) begin
                engine_next <= {engine_next[K-2:0], engine_next[K-1]};
            end
            engine_load <= pair_valid ? engine_next : {K{1'b0}};
            load_valid <= pair_valid;
            load_start <= pair_start;
        end
    end

    // fan-out copies, one for each group of four engine pairs
    genvar g;
    genvar q;
    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            localparam FIRST = 4 * g;
            localparam LAST = (4 * g + 3 < K) ? 4 * g + 3 : K - 1;
            reg [127:0] copy [0:1];
            wire copy_clk;

            dmp_clock_gate u_gate (
                .clk(clk),
                .enable((pair_valid & (|engine_next[LAST:FIRST])) | ~rst_n),
                .scan_en(scan_en),
                .gclk(copy_clk)
            );

            always @(posedge copy_clk) begin
                copy[0] <= {pair_records[47:32], pair_records[15:0], joint[0]};
                copy[1] <= {pair_records[111:96], pair_records[79:64], joint[1]};
            end

            for (q = FIRST; q <= LAST; q = q + 1) begin : g_pair
                for (s = 0; s < 2; s = s + 1) begin : g_engine
                    dmp_engine #(
                        .K(K)
                    ) u_engine (
                        .clk(clk),
                        .rst_n(rst_n),
                        .scan_en(scan_en),
                        .load(engine_load[q]),
                        .labels_a(copy[s][111:96]),
                        .labels_b(copy[s][127:112]),
                        .metrics(copy[s][95:0]),
                        .list(lists[14*K*(2*q + s) +: 14*K])
                    );
                end
            end
        end
    endgenerate

    // a pair's list is complete K + 1 cycles after its load strobe
    reg [K:0] finish_valid;
    reg [K:0] finish_start;

    always @(posedge clk) begin
        if (!rst_n) begin
            finish_valid <= {(K+1){1'b0}};
            finish_start <= {(K+1){1'b0}};
        end else begin
            finish_valid <= {finish_valid[K-1:0], load_valid};
            finish_start <= {finish_start[K-1:0], load_start};
        end
    end

    assign list_valid = finish_valid[K];
    assign list_start = finish_start[K];
    assign scale_load = finish_start[K-1];

endmodule
