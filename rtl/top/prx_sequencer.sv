// Pulse sequencer: acceptance, strobes, pulse counts, commits and engine start.
module prx_sequencer (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       sync_pulse,
    input  logic       sync_dir,
    input  logic       sync_nco_reset,

    output logic [3:0] rx_wake,            // partition k at bit k
    output logic [3:0] gate_start,
    output logic [3:0] nco_reset,

    input  logic       enable,
    input  logic       correct,
    input  logic       clear_point,
    input  logic       rx_commit_write,
    input  logic       term_commit_write,
    input  logic [3:0] staged_rate_m1,
    input  logic [5:0] staged_gate_len_m1,
    input  logic [8:0] staged_positions_m1,
    input  logic [9:0] staged_gate_delay,
    input  logic [7:0] staged_avg_m1,
    input  logic       cfg_busy,
    input  logic       readback_hold,
    output logic       commit_issue,

    output logic       engine_start,
    output logic [8:0] positions_m1,
    input  logic       engine_busy,
    input  logic       engine_reading,

    output logic       pulse_busy,
    output logic       pulse_dir,
    output logic       pulse_first,
    output logic       engine_active,
    output logic       point_closed,
    output logic       rx_commit_pending,
    output logic       term_commit_pending,
    output logic       refused,
    output logic [8:0] forward_count,
    output logic [8:0] reverse_count
);

    // SYNC CAPTURE
    logic pulse_pin;
    logic dir_pin;
    logic nco_pin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_pin <= 1'b0;
            dir_pin <= 1'b0;
            nco_pin <= 1'b0;
        end else begin
            pulse_pin <= sync_pulse;
            dir_pin <= sync_dir;
            nco_pin <= sync_nco_reset;
        end
    end

    // ACTIVE SETTINGS
    logic [3:0] rate_m1;
    logic [5:0] gate_len_m1;
    logic [9:0] gate_delay;
    logic [7:0] avg_m1;
    logic       commit_now;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rate_m1 <= '0;
            gate_len_m1 <= '0;
            positions_m1 <= '0;
            gate_delay <= 10'd4;
            avg_m1 <= '0;
        end else if (commit_now) begin
            rate_m1 <= staged_rate_m1;
            gate_len_m1 <= staged_gate_len_m1;
            positions_m1 <= staged_positions_m1;
            gate_delay <= (staged_gate_delay < 10'd4) ? 10'd4 : staged_gate_delay;
            avg_m1 <= staged_avg_m1;
        end
    end

    // ACCEPTANCE
    logic [8:0] dir_count;
    logic       accept;

    assign dir_count = dir_pin ? reverse_count : forward_count;
    assign accept = pulse_pin
                  && enable
                  && !pulse_busy
                  && !engine_active
                  && !readback_hold
                  && (dir_count <= {1'b0, avg_m1});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused <= 1'b0;
        end else begin
            refused <= pulse_pin & ~accept;
        end
    end

    // PULSE TIMER
    // The timer walks the gate delay, the positions and the 43-cycle tail to
    // the last bank write, one decimated sample per R cycles. It ends exactly
    // (K + P*S) * R + 44 cycles after the accepted pulse's sync cycle.
    typedef enum logic [1:0] {
        IDLE,
        DELAY,
        GATE,
        TAIL
    } phase_t;

    phase_t     phase;
    logic [3:0] prescale;
    logic [9:0] samples;
    logic [8:0] positions;
    logic [5:0] tail;
    logic       sample_end;
    logic       gate_now;

    assign sample_end = (prescale == 4'd0);
    assign gate_now = (phase == DELAY) && sample_end && (samples == 10'd0);
    assign pulse_busy = (phase != IDLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            prescale <= '0;
            samples <= '0;
            positions <= '0;
            tail <= '0;
        end else if (accept) begin
            phase <= DELAY;
            prescale <= rate_m1;
            samples <= gate_delay - 10'd1;
        end else begin
            case (phase)
                DELAY, GATE: begin
                    if (sample_end) begin
                        prescale <= rate_m1;
                        if (samples != 10'd0) begin
                            samples <= samples - 10'd1;
                        end else if (phase == DELAY) begin
                            phase <= GATE;
                            samples <= {4'd0, gate_len_m1};
                            positions <= positions_m1;
                        end else if (positions != 9'd0) begin
                            samples <= {4'd0, gate_len_m1};
                            positions <= positions - 9'd1;
                        end else begin
                            phase <= TAIL;
                            tail <= 6'd42;
                        end
                    end else begin
                        prescale <= prescale - 4'd1;
                    end
                end
                TAIL: begin
                    if (tail == 6'd0) begin
                        phase <= IDLE;
                    end else begin
                        tail <= tail - 6'd1;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // STROBE PIPELINE
    // Stage 2 is the decision, stage 3 sits in the north band and stage 4
    // beside each partition, so every strobe passes four registers.
    logic wake_decided;
    logic gate_decided;
    logic nco_decided;
    logic wake_north;
    logic gate_north;
    logic nco_north;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wake_decided <= 1'b0;
            gate_decided <= 1'b0;
            nco_decided <= 1'b0;
            wake_north <= 1'b0;
            gate_north <= 1'b0;
            nco_north <= 1'b0;
        end else begin
            wake_decided <= accept;
            gate_decided <= gate_now;
            nco_decided <= nco_pin;
            wake_north <= wake_decided;
            gate_north <= gate_decided;
            nco_north <= nco_decided;
        end
    end

    // PER-PARTITION STROBES
    // Synthesis merges equal registers inside a module, so each partition's
    // last strobe register is an instance of its own and is placed near it.
    for (genvar k = 0; k < 4; k++) begin : g_strobe
        prx_strobe_stage u_stage (
            .clk        (clk),
            .rst_n      (rst_n),
            .wake       (wake_north),
            .gate       (gate_north),
            .nco        (nco_north),
            .rx_wake    (rx_wake[k]),
            .gate_start (gate_start[k]),
            .nco_reset  (nco_reset[k])
        );
    end

    // PULSE COUNTS
    // A CLEAR_POINT in the cycle of an accepted pulse makes that pulse the
    // first of the new point, so its updates write rather than add.
    logic reading_seen;
    logic reading_done;
    logic clear_counts;

    assign reading_done = engine_active && reading_seen && !engine_reading;
    assign clear_counts = reading_done || (clear_point && !engine_active);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_count <= '0;
            reverse_count <= '0;
            pulse_dir <= 1'b0;
            pulse_first <= 1'b0;
        end else begin
            if (clear_counts) begin
                forward_count <= '0;
                reverse_count <= '0;
            end
            if (accept) begin
                pulse_dir <= dir_pin;
                pulse_first <= clear_counts || (dir_count == 9'd0);
                if (dir_pin) begin
                    reverse_count <= (clear_counts ? 9'd0 : reverse_count) + 9'd1;
                end else begin
                    forward_count <= (clear_counts ? 9'd0 : forward_count) + 9'd1;
                end
            end
        end
    end

    assign point_closed = (forward_count > {1'b0, avg_m1}) && (reverse_count > {1'b0, avg_m1});

    // ENGINE START
    logic start_now;

    assign start_now = point_closed
                     && correct
                     && term_commit_pending
                     && !pulse_busy
                     && !engine_active
                     && !engine_busy
                     && !readback_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_start <= 1'b0;
            engine_active <= 1'b0;
            reading_seen <= 1'b0;
            term_commit_pending <= 1'b0;
        end else begin
            engine_start <= start_now;
            if (start_now) begin
                engine_active <= 1'b1;
            end else if (reading_done) begin
                engine_active <= 1'b0;
            end
            if (engine_active && engine_reading) begin
                reading_seen <= 1'b1;
            end else if (!engine_active) begin
                reading_seen <= 1'b0;
            end
            if (term_commit_write) begin
                term_commit_pending <= 1'b1;
            end else if (start_now) begin
                term_commit_pending <= 1'b0;
            end
        end
    end

    // RECEIVER COMMIT
    // A pulse accepted in the same cycle wins, and the commit then waits for
    // the next empty point.
    logic point_empty;

    assign point_empty = (forward_count == 9'd0)
                       && (reverse_count == 9'd0)
                       && !pulse_busy
                       && !engine_active;
    assign commit_now = rx_commit_pending && point_empty && !accept && !cfg_busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_commit_pending <= 1'b0;
            commit_issue <= 1'b0;
        end else begin
            commit_issue <= commit_now;
            if (rx_commit_write) begin
                rx_commit_pending <= 1'b1;
            end else if (commit_now) begin
                rx_commit_pending <= 1'b0;
            end
        end
    end

    // ASSERTIONS
    strobes_aligned : assert property (
        @(posedge clk) disable iff (!rst_n)
        (rx_wake == {4{rx_wake[0]}})
        && (gate_start == {4{gate_start[0]}})
        && (nco_reset == {4{nco_reset[0]}})
    );

endmodule
