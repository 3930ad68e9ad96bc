// Receiver partition: delay alignment, NCO, mixer, CIC decimator and gate integrator for one converter lane.
module prx_rx #(
    parameter int DELAY_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] adc_data,
    input  logic        rx_wake,
    input  logic        gate_start,
    input  logic        nco_reset,
    output logic        wave_valid,
    output logic [8:0]  wave_pos,
    output logic [23:0] wave_i,
    output logic [23:0] wave_q,
    input  logic        cfg_we,
    input  logic [5:0]  cfg_addr,
    input  logic [7:0]  cfg_wdata,
    output logic [7:0]  cfg_rdata,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // Stage s of sample n is cycle n + s, with the sample on adc_data in
    // stage 0. The sine and cosine take the phase from stage 3, and the gate
    // integrator's wave register is stage 36. Flops between the mixer and the
    // CIC make up the difference.
    localparam int LATENCY = 36;
    localparam int ANGLE_STAGE = 3;
    localparam int CORDIC_LATENCY = 17;
    localparam int MIXER_LATENCY = 2;
    localparam int CIC_LATENCY = 9;
    localparam int MIXER_STAGE = ANGLE_STAGE + CORDIC_LATENCY;
    localparam int PRODUCT_STAGE = MIXER_STAGE + MIXER_LATENCY;
    localparam int CIC_STAGE = LATENCY - 1 - CIC_LATENCY;
    localparam int PAD_STAGES = CIC_STAGE - PRODUCT_STAGE;
    localparam int MARKER_STAGES = CIC_STAGE - 2;
    localparam logic [5:0] WAKE_HOLD = 6'(LATENCY);
    localparam logic [5:0] DROP_LAST = 6'd4;           // wake_hold in the last cycle before the marker reaches the gate

    // PIN REGISTERS
    logic [15:0] adc_sample;
    logic        wake_in;
    logic        gate_in;
    logic        nco_reset_in;
    logic        cfg_we_in;
    logic [5:0]  cfg_addr_in;
    logic [7:0]  cfg_wdata_in;
    logic [7:0]  cfg_read_data;

    always_ff @(posedge clk) begin
        adc_sample <= adc_data;
        cfg_wdata_in <= cfg_wdata;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_in <= 1'b0;
            gate_in <= 1'b0;
            nco_reset_in <= 1'b0;
            cfg_we_in <= 1'b0;
            cfg_addr_in <= '0;
            cfg_rdata <= '0;
        end else begin
            wake_in <= rx_wake;
            gate_in <= gate_start;
            nco_reset_in <= nco_reset;
            cfg_we_in <= cfg_we;
            cfg_addr_in <= cfg_addr;
            cfg_rdata <= cfg_read_data;
        end
    end

    assign scan_out = '0;

    // CONFIGURATION
    logic [6:0]  sample_delay;
    logic [31:0] phase_step;
    logic [3:0]  rate_minus_one;
    logic [5:0]  gate_length_minus_one;
    logic [8:0]  positions_minus_one;
    logic [4:0]  shift;

    prx_rx_config u_config (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .write_enable          (cfg_we_in),
        .address               (cfg_addr_in),
        .write_data            (cfg_wdata_in),
        .wake                  (wake_in),
        .read_data             (cfg_read_data),
        .sample_delay          (sample_delay),
        .phase_step            (phase_step),
        .rate_minus_one        (rate_minus_one),
        .gate_length_minus_one (gate_length_minus_one),
        .positions_minus_one   (positions_minus_one),
        .shift                 (shift)
    );

    // DELAY LINE
    logic [15:0] delayed_sample;
    logic        branch_next;

    prx_rx_delay_line #(
        .DELAY_DEPTH (DELAY_DEPTH)
    ) u_delay_line (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write_data  (adc_sample),
        .delay       (sample_delay),
        .read_enable (branch_next),
        .read_data   (delayed_sample)
    );

    // NCO
    logic [17:0] angle;

    prx_rx_nco u_nco (
        .clk         (clk),
        .rst_n       (rst_n),
        .phase_reset (nco_reset_in),
        .phase_step  (phase_step),
        .angle       (angle)
    );

    // ROOT CLOCK GATE
    // The branch runs while in reset, so that its flops are cleared even when
    // a simulation gives rst_n no falling edge. The hold covers the cycles
    // until the wake marker reaches the gate integrator and keeps it busy.
    logic       branch_clk;
    logic       root_enable;
    logic [5:0] wake_hold;
    logic       gate_busy;

    logic       wave_drop;

    assign branch_next = wake_in || wake_hold != 6'd0 || gate_busy;
    assign wave_drop = wake_hold >= DROP_LAST;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_enable <= 1'b1;
            wake_hold <= '0;
        end else begin
            root_enable <= branch_next;
            if (wake_in) begin
                wake_hold <= WAKE_HOLD;
            end else if (wake_hold != 6'd0) begin
                wake_hold <= wake_hold - 6'd1;
            end
        end
    end

    prx_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (branch_clk)
    );

    // MARKERS
    // The branch opens one edge before the wake sample enters it, so the
    // markers pass one ungated flop first.
    logic                     wake_delayed;
    logic                     gate_delayed;
    logic [MARKER_STAGES-1:0] wake_pipe;
    logic [MARKER_STAGES-1:0] gate_pipe;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_delayed <= 1'b0;
            gate_delayed <= 1'b0;
        end else begin
            wake_delayed <= wake_in;
            gate_delayed <= gate_in;
        end
    end

    always_ff @(posedge branch_clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_pipe <= '0;
            gate_pipe <= '0;
        end else begin
            wake_pipe <= {wake_pipe[MARKER_STAGES-2:0], wake_delayed};
            gate_pipe <= {gate_pipe[MARKER_STAGES-2:0], gate_delayed};
        end
    end

    // SINE AND COSINE
    logic signed [15:0] cosine;
    logic signed [15:0] sine_negated;

    prx_rx_cordic u_cordic (
        .clk          (branch_clk),
        .angle        (angle),
        .cosine       (cosine),
        .sine_negated (sine_negated)
    );

    // MIXER
    logic [15:0]        mixer_sample;
    logic signed [16:0] product_i;
    logic signed [16:0] product_q;

    prx_rx_align #(
        .WIDTH  (16),
        .STAGES (MIXER_STAGE - 2)
    ) u_sample_align (
        .clk      (branch_clk),
        .data_in  (delayed_sample),
        .data_out (mixer_sample)
    );

    prx_rx_mixer u_mixer (
        .clk          (branch_clk),
        .sample       (signed'(mixer_sample)),
        .cosine       (cosine),
        .sine_negated (sine_negated),
        .product_i    (product_i),
        .product_q    (product_q)
    );

    logic [33:0] product_aligned;

    prx_rx_align #(
        .WIDTH  (34),
        .STAGES (PAD_STAGES)
    ) u_product_align (
        .clk      (branch_clk),
        .data_in  ({product_i, product_q}),
        .data_out (product_aligned)
    );

    // CIC DECIMATOR
    logic signed [17:0] sample_i;
    logic signed [17:0] sample_q;
    logic               sample_valid;
    logic               sample_gated;
    logic               sample_wake;
    logic               next_wake;

    prx_rx_cic u_cic (
        .clk            (branch_clk),
        .rst_n          (rst_n),
        .product_i      (signed'(product_aligned[33:17])),
        .product_q      (signed'(product_aligned[16:0])),
        .wake           (wake_pipe[MARKER_STAGES-1]),
        .gate           (gate_pipe[MARKER_STAGES-1]),
        .rate_minus_one (rate_minus_one),
        .shift          (shift),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .sample_valid   (sample_valid),
        .sample_gated   (sample_gated),
        .sample_wake    (sample_wake),
        .next_wake      (next_wake)
    );

    // GATE INTEGRATOR
    prx_rx_gate u_gate (
        .clk                   (branch_clk),
        .rst_n                 (rst_n),
        .sample_i              (sample_i),
        .sample_q              (sample_q),
        .sample_valid          (sample_valid),
        .sample_gated          (sample_gated),
        .sample_wake           (sample_wake),
        .next_wake             (next_wake),
        .gate_length_minus_one (gate_length_minus_one),
        .positions_minus_one   (positions_minus_one),
        .drop                  (wave_drop),
        .busy                  (gate_busy),
        .wave_valid            (wave_valid),
        .wave_pos              (wave_pos),
        .wave_i                (wave_i),
        .wave_q                (wave_q)
    );

endmodule
