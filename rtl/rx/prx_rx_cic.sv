// Fourth-order CIC decimator for both components, with output shift and saturation.
module prx_rx_cic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [16:0] product_i,
    input  logic signed [16:0] product_q,
    input  logic               wake,
    input  logic               gate,
    input  logic [3:0]         rate_minus_one,
    input  logic [4:0]         shift,
    output logic signed [17:0] sample_i,
    output logic signed [17:0] sample_q,
    output logic               sample_valid,
    output logic               sample_gated,
    output logic               sample_wake,
    output logic               next_wake                // sample_wake one cycle early
);

    localparam int ORDER = 4;
    localparam int WIDTH = 33;
    localparam logic signed [17:0] SAMPLE_MAX = 18'sh1FFFF;
    localparam logic signed [17:0] SAMPLE_MIN = 18'sh20000;

    // INTEGRATOR MARKERS
    // Each integrator is cleared by the wake marker of its own input sample.
    logic [ORDER-2:0] integrator_wake;
    logic [ORDER-2:0] integrator_gate;
    logic [ORDER-1:0] integrator_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator_wake <= '0;
            integrator_gate <= '0;
        end else begin
            integrator_wake <= {integrator_wake[ORDER-3:0], wake};
            integrator_gate <= {integrator_gate[ORDER-3:0], gate};
        end
    end

    assign integrator_clear = {integrator_wake, wake};

    // DECIMATION PHASE AND GATE
    logic       last_wake;
    logic       last_gate;
    logic [3:0] phase_count;
    logic [3:0] phase_now;
    logic       decimate;
    logic       gate_seen;
    logic       gate_now;

    assign last_wake = integrator_wake[ORDER-2];
    assign last_gate = integrator_gate[ORDER-2];

    always_comb begin
        if (last_wake || phase_count == rate_minus_one) begin
            phase_now = 4'd0;
        end else begin
            phase_now = phase_count + 4'd1;
        end
    end

    assign decimate = phase_now == rate_minus_one;
    assign gate_now = last_gate || (gate_seen && !last_wake);

    // COMB MARKERS
    logic [ORDER:0] comb_valid;
    logic [ORDER:0] comb_gated;
    logic [ORDER:0] comb_wake;
    logic [ORDER-1:0] comb_clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_count <= '0;
            gate_seen <= 1'b0;
            comb_valid <= '0;
            comb_gated <= '0;
            comb_wake <= '0;
        end else begin
            phase_count <= phase_now;
            gate_seen <= gate_now;
            comb_valid <= {comb_valid[ORDER-1:0], decimate};
            comb_gated <= {comb_gated[ORDER-1:0], gate_now};
            comb_wake <= {comb_wake[ORDER-1:0], last_wake};
        end
    end

    assign comb_clear = {comb_wake[ORDER-2:0], last_wake};

    // DATA PATH
    logic [1:0][16:0] product;
    logic [1:0][17:0] scaled;

    assign product[0] = product_i;
    assign product[1] = product_q;

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [WIDTH-1:0] integrator [ORDER];
        logic [WIDTH-1:0] integrator_in [ORDER];
        logic [WIDTH-1:0] comb [ORDER];
        logic [WIDTH-1:0] comb_in [ORDER];
        logic [WIDTH-1:0] history [ORDER];
        logic signed [WIDTH-1:0] shifted;
        logic overflow;
        logic [17:0] result;

        assign integrator_in[0] = WIDTH'(signed'(product[part]));
        assign comb_in[0] = integrator[ORDER-1];

        for (genvar j = 0; j < ORDER; j++) begin : g_stage
            if (j > 0) begin : g_chain
                assign integrator_in[j] = integrator[j-1];
                assign comb_in[j] = comb[j-1];
            end

            // INTEGRATOR
            // Clearing selects the input after the adder, so that the
            // marker's fanout runs beside the carry chain.
            always_ff @(posedge clk) begin
                if (integrator_clear[j]) begin
                    integrator[j] <= integrator_in[j];
                end else begin
                    integrator[j] <= integrator[j] + integrator_in[j];
                end
            end

            // COMB
            // The next stage reads a difference only in the cycle after a
            // valid one, so the difference needs no hold. The history is
            // cleared one cycle ahead of the wake marker, by the marker of
            // the stage before, to keep the subtractor free of a select.
            always_ff @(posedge clk) begin
                comb[j] <= comb_in[j] - history[j];
                if (comb_clear[j]) begin
                    history[j] <= '0;
                end else if (comb_valid[j]) begin
                    history[j] <= comb_in[j];
                end
            end
        end

        // SHIFT AND SATURATE
        assign shifted = signed'(comb[ORDER-1]) >>> shift;
        assign overflow = shifted[WIDTH-1:17] != {(WIDTH-17){shifted[17]}};

        always_ff @(posedge clk) begin
            if (!overflow) begin
                result <= shifted[17:0];
            end else if (shifted[WIDTH-1]) begin
                result <= SAMPLE_MIN;
            end else begin
                result <= SAMPLE_MAX;
            end
        end

        assign scaled[part] = result;
    end

    assign sample_i = signed'(scaled[0]);
    assign sample_q = signed'(scaled[1]);

    assign next_wake = comb_wake[ORDER];

    // OUTPUT MARKERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_gated <= 1'b0;
            sample_wake <= 1'b0;
        end else begin
            sample_valid <= comb_valid[ORDER];
            sample_gated <= comb_gated[ORDER];
            sample_wake <= comb_wake[ORDER];
        end
    end

endmodule
