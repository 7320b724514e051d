module dmp_toggle_rx (
    input clk,
    input rst_n,
    input req_async,
    output take,
    output reg ack
);

    wire req_sync;

    dmp_sync2 u_req_sync (
        .clk(clk),
        .d(req_async),
        .q(req_sync)
    );

    // follows the request in reset too, so a reset never creates an edge
    always @(posedge clk) begin
        ack <= req_sync;
    end

    assign take = rst_n & (req_sync != ack);

endmodule
