// Gate integrator: sums decimated samples into one wave per position.
module prx_rx_gate (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [17:0] sample_i,
    input  logic signed [17:0] sample_q,
    input  logic               sample_valid,
    input  logic               sample_gated,
    input  logic               sample_wake,
    input  logic               next_wake,
    input  logic [5:0]         gate_length_minus_one,
    input  logic [8:0]         positions_minus_one,
    input  logic               drop,                    // a wake marker is on its way
    output logic               busy,
    output logic               wave_valid,
    output logic [8:0]         wave_pos,
    output logic signed [23:0] wave_i,
    output logic signed [23:0] wave_q
);

    logic              waiting;                 // awake, gate not yet open
    logic              running;
    logic [5:0]        sample_count;
    logic [8:0]        position;
    logic signed [23:0] total_i;
    logic signed [23:0] total_q;

    // PULSE STATE
    // A wake marker restarts the pulse, so the state read below is the one
    // that the marker leaves behind.
    logic        waiting_now;
    logic        running_now;
    logic [5:0]  count_now;
    logic [8:0]  position_now;
    logic        start;
    logic        take;
    logic        position_end;
    logic        pulse_end;

    assign waiting_now = sample_wake || waiting;
    assign running_now = !sample_wake && running;
    assign count_now = running_now ? sample_count : 6'd0;
    assign position_now = running_now ? position : 9'd0;

    assign start = sample_valid && sample_gated && waiting_now;
    assign take = sample_valid && (running_now || start);
    assign position_end = take && count_now == gate_length_minus_one;
    assign pulse_end = position_end && position_now == positions_minus_one;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            running <= 1'b0;
            sample_count <= '0;
            position <= '0;
        end else begin
            waiting <= waiting_now && !start;
            running <= (running_now || start) && !pulse_end;
            if (take) begin
                sample_count <= position_end ? 6'd0 : count_now + 6'd1;
                position <= position_end ? position_now + 9'd1 : position_now;
            end
        end
    end

    assign busy = waiting || running;

    // SUMS
    logic signed [23:0] sum_i;
    logic signed [23:0] sum_q;

    // The totals are cleared after every position and in the cycle before a
    // wake marker arrives, so the first sample of a position adds to zero
    // without a select in front of the adder.
    assign sum_i = total_i + 24'(sample_i);
    assign sum_q = total_q + 24'(sample_q);

    always_ff @(posedge clk) begin
        if (next_wake || position_end) begin
            total_i <= '0;
            total_q <= '0;
        end else if (take) begin
            total_i <= sum_i;
            total_q <= sum_q;
        end
    end

    // WAVE REGISTERS
    // A wake may load new settings before the samples of the pulse it
    // interrupts have left the CIC and the gate, so those waves are dropped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wave_valid <= 1'b0;
            wave_pos <= '0;
        end else begin
            wave_valid <= position_end && !drop;
            if (position_end) begin
                wave_pos <= position_now;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (position_end) begin
            wave_i <= sum_i;
            wave_q <= sum_q;
        end
    end

endmodule
