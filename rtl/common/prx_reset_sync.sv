// Reset synchronizer: asynchronous assertion, release after two clock edges.
module prx_reset_sync (
    input  logic clk,
    input  logic rst_async_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // scan controls the reset directly in test mode
    assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
