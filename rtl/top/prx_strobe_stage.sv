// Last strobe register for one partition, kept apart so that each partition gets its own flop.
module prx_strobe_stage (
    input  logic clk,
    input  logic rst_n,
    input  logic wake,
    input  logic gate,
    input  logic nco,
    output logic rx_wake,
    output logic gate_start,
    output logic nco_reset
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_wake <= 1'b0;
            gate_start <= 1'b0;
            nco_reset <= 1'b0;
        end else begin
            rx_wake <= wake;
            gate_start <= gate;
            nco_reset <= nco;
        end
    end

endmodule
