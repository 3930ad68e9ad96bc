// Pipelined sixteen-iteration CORDIC giving the cosine and negated sine of an 18-bit angle.
module prx_rx_cordic (
    input  logic               clk,
    input  logic [17:0]        angle,
    output logic signed [15:0] cosine,
    output logic signed [15:0] sine_negated
);

    localparam int ITERATIONS = 16;
    localparam logic signed [17:0] START = 18'sd79590;
    localparam logic signed [15:0] LIMIT = 16'sd32767;

    // round(atan(2^-i) / (2 pi) * 2^20)
    function automatic logic signed [21:0] atan_step(input int i);
        case (i)
            0: return 22'sd131072;
            1: return 22'sd77376;
            2: return 22'sd40884;
            3: return 22'sd20753;
            4: return 22'sd10417;
            5: return 22'sd5213;
            6: return 22'sd2607;
            7: return 22'sd1304;
            8: return 22'sd652;
            9: return 22'sd326;
            10: return 22'sd163;
            11: return 22'sd81;
            12: return 22'sd41;
            13: return 22'sd20;
            14: return 22'sd10;
            default: return 22'sd5;
        endcase
    endfunction

    // Over all 2^16 residual angles, |x| and |y| stay below 2^17 and the
    // residual after k rotations stays below 2^(19-k). Each stage computes in
    // those widths, which gives exactly the 20-bit and 22-bit results, and the
    // sign copies above them merge in synthesis.
    function automatic int angle_width(input int k);
        return 20 - k;
    endfunction

    logic signed [17:0] x [2:ITERATIONS];
    logic signed [17:0] y [2:ITERATIONS];
    logic signed [18:0] z [1:ITERATIONS-1];
    logic [1:0]         quadrant [1:ITERATIONS];

    // FIRST ITERATION
    // The residual angle starts non-negative, so the first rotation is fixed
    // and only z needs a register.
    always_ff @(posedge clk) begin
        z[1] <= 19'(signed'({4'b0000, angle[15:0], 2'b00}) - atan_step(0));
        quadrant[1] <= angle[17:16];
    end

    // ROTATIONS
    for (genvar i = 1; i < ITERATIONS; i++) begin : g_rotation
        logic               rotate_down;
        logic signed [17:0] x_now;
        logic signed [17:0] y_now;

        if (i == 1) begin : g_start
            assign x_now = START;
            assign y_now = START;
        end else begin : g_chain
            assign x_now = x[i];
            assign y_now = y[i];
        end

        assign rotate_down = z[i][18];

        always_ff @(posedge clk) begin
            if (rotate_down) begin
                x[i+1] <= x_now + (y_now >>> i);
                y[i+1] <= y_now - (x_now >>> i);
            end else begin
                x[i+1] <= x_now - (y_now >>> i);
                y[i+1] <= y_now + (x_now >>> i);
            end
            quadrant[i+1] <= quadrant[i];
        end

        if (i < ITERATIONS - 1) begin : g_angle
            localparam int WIDTH = angle_width(i + 1);

            logic signed [WIDTH-1:0] z_next;

            assign z_next = rotate_down ? WIDTH'(z[i] + atan_step(i)) : WIDTH'(z[i] - atan_step(i));

            always_ff @(posedge clk) begin
                z[i+1] <= 19'(z_next);
            end
        end
    end

    // ROUNDING AND QUADRANT FOLD
    function automatic logic signed [15:0] round_clamp(input logic signed [17:0] value);
        logic signed [17:0] rounded;
        rounded = (value + 18'sd2) >>> 2;
        if (rounded > 18'(LIMIT)) begin
            return LIMIT;
        end else if (rounded < -18'(LIMIT)) begin
            return -LIMIT;
        end
        return rounded[15:0];
    endfunction

    logic signed [15:0] cosine_first;
    logic signed [15:0] sine_first;

    assign cosine_first = round_clamp(x[ITERATIONS]);
    assign sine_first = round_clamp(y[ITERATIONS]);

    always_ff @(posedge clk) begin
        case (quadrant[ITERATIONS])
            2'd0: begin
                cosine <= cosine_first;
                sine_negated <= -sine_first;
            end
            2'd1: begin
                cosine <= -sine_first;
                sine_negated <= -cosine_first;
            end
            2'd2: begin
                cosine <= -cosine_first;
                sine_negated <= sine_first;
            end
            default: begin
                cosine <= sine_first;
                sine_negated <= cosine_first;
            end
        endcase
    end

endmodule
