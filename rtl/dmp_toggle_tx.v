module dmp_toggle_tx #(
    parameter WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = 0
) (
    input clk,
    input rst_n,
    input flush,
    input load,
    input [WIDTH-1:0] data_in,
    input ack_async,
    output idle,
    output reg req,
    output reg [WIDTH-1:0] data_hold
);

    wire ack_sync;

    dmp_sync2 u_ack_sync (
        .clk(clk),
        .d(ack_async),
        .q(ack_sync)
    );

    assign idle = req == ack_sync;

    // held data change only while the sender is idle, so the receiver never
    // samples them changing, and the reset waits for the acknowledge of a
    // request in flight. flush comes only while the receiver is held in
    // reset or entering it, and returns the request at once without
    // touching the held data
    always @(posedge clk) begin
        if (flush) begin
            req <= 1'b0;
        end else if (!rst_n) begin
            if (idle) begin
                req <= 1'b0;
                data_hold <= RESET_VALUE;
            end
        end else if (load && idle) begin
            req <= ~req;
            data_hold <= data_in;
        end
    end

endmodule
