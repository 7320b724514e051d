module dmp_reset_sync (
    input clk,
    input rst_async_n,
    output rst_sync_n
);

    reg stage1;
    reg stage2;

    // the only asynchronous reset in the design; these flops stay out of scan
    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_sync_n = stage2;

endmodule
