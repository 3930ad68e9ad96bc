// Fixed delay of a data word by a number of clock cycles.
module prx_rx_align #(
    parameter int WIDTH = 16,
    parameter int STAGES = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [STAGES-1:0][WIDTH-1:0] pipe;

    always_ff @(posedge clk) begin
        pipe[0] <= data_in;
        for (int stage = 1; stage < STAGES; stage++) begin
            pipe[stage] <= pipe[stage-1];
        end
    end

    assign data_out = pipe[STAGES-1];

endmodule
