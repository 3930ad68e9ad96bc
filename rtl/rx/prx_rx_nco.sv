// Phase accumulator of the numerically controlled oscillator.
module prx_rx_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        phase_reset,
    input  logic [31:0] phase_step,
    output logic [17:0] angle
);

    logic        phase_reset_delayed;
    logic [31:0] phase;

    // The marker waits one cycle so that a step loaded at the wake sample
    // is already in place when that sample's phase is formed.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_reset_delayed <= 1'b0;
            phase <= '0;
        end else begin
            phase_reset_delayed <= phase_reset;
            phase <= phase_reset_delayed ? 32'd0 : phase + phase_step;
        end
    end

    assign angle = phase[31:14];

endmodule
