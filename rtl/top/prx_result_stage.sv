// Result stream output register with a skid entry toward the engine.
module prx_result_stage (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        in_valid,
    input  logic [47:0] in_data,
    output logic        in_ready,

    output logic        out_valid,
    output logic [47:0] out_data,
    input  logic        out_ready
);

    logic        skid_valid;
    logic [47:0] skid_data;
    logic        stalled;
    logic        incoming;

    // The engine sees only the registered skid state, so res_ready reaches
    // no further than these flops.
    assign in_ready = ~skid_valid;
    assign incoming = in_valid & ~skid_valid;
    assign stalled = out_valid & ~out_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (stalled) begin
            skid_valid <= skid_valid | incoming;
        end else begin
            out_valid <= skid_valid | incoming;
            skid_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (stalled) begin
            if (incoming) begin
                skid_data <= in_data;
            end
        end else if (skid_valid) begin
            out_data <= skid_data;
        end else if (incoming) begin
            out_data <= in_data;
        end
    end

endmodule
