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

    // The held data changes only while the sender is idle, so the receiver
    // never takes it while it changes. The reset acts once the request in
    // flight is acknowledged. flush, asserted only while the receiver is held
    // in reset or is entering it, returns the request to zero at once and
    // leaves the held data as it is.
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
