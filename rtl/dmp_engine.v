module dmp_engine #(
    parameter K = 8
) (
    input clk,
    input rst_n,
    input scan_en,
    input load,
    input [15:0] labels_a,
    input [15:0] labels_b,
    input [95:0] metrics,
    output [14*K-1:0] list
);

    localparam [5:0] EMPTY = 6'd63;
    localparam [3:0] STEPS = K;

    reg [3:0] remaining;
    reg [5:0] row [0:3][0:3];
    reg [1:0] column [0:3];
    reg [3:0] label_a [0:3];
    reg [3:0] label_b [0:3];
    reg [13:0] entry [0:K-1];
    wire busy = remaining != 4'd0;
    wire engine_clk;

    dmp_clock_gate u_gate (
        .clk(clk),
        .enable(load | busy | ~rst_n),
        .scan_en(scan_en),
        .gclk(engine_clk)
    );

    // select the smallest row head, the lower row on a tie
    wire [5:0] head0 = row[0][0];
    wire [5:0] head1 = row[1][0];
    wire [5:0] head2 = row[2][0];
    wire [5:0] head3 = row[3][0];
    wire before01 = head0 <= head1;
    wire before02 = head0 <= head2;
    wire before03 = head0 <= head3;
    wire before12 = head1 <= head2;
    wire before13 = head1 <= head3;
    wire before23 = head2 <= head3;
    wire [3:0] win;

    assign win[0] = before01 & before02 & before03;
    assign win[1] = ~before01 & before12 & before13;
    assign win[2] = ~before02 & ~before12 & before23;
    assign win[3] = ~before03 & ~before13 & ~before23;

    // winner's candidate
    reg [13:0] candidate;
    integer r;

    always @(*) begin
        candidate = 14'd0;
        for (r = 0; r < 4; r = r + 1) begin
            candidate = candidate | ({14{win[r]}} & {label_a[r], label_b[column[r]], row[r][0]});
        end
    end

    // step counter
    always @(posedge engine_clk) begin
        if (!rst_n) begin
            remaining <= 4'd0;
        end else if (load) begin
            remaining <= STEPS;
        end else if (busy) begin
            remaining <= remaining - 4'd1;
        end
    end

    // rows of joint metrics, shifted left as their heads are taken;
    // a taken row fills with 63, above every joint metric
    integer i;
    integer j;

    always @(posedge engine_clk) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (load) begin
                label_a[i] <= labels_a[4*i +: 4];
                label_b[i] <= labels_b[4*i +: 4];
                column[i] <= 2'd0;
                for (j = 0; j < 4; j = j + 1) begin
                    row[i][j] <= metrics[24*i + 6*j +: 6];
                end
            end else if (busy && win[i]) begin
                column[i] <= column[i] + 2'd1;
                for (j = 0; j < 3; j = j + 1) begin
                    row[i][j] <= row[i][j+1];
                end
                row[i][3] <= EMPTY;
            end
        end
    end

    // candidate list, best first after K steps
    integer k;

    always @(posedge engine_clk) begin
        if (busy) begin
            for (k = 0; k < K - 1; k = k + 1) begin
                entry[k] <= entry[k+1];
            end
            entry[K-1] <= candidate;
        end
    end

    genvar n;
    generate
        for (n = 0; n < K; n = n + 1) begin : g_list
            assign list[14*n +: 14] = entry[n];
        end
    endgenerate

endmodule
