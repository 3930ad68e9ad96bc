// Aligning complex adder stage: the operand with the smaller exponent is shifted right before the sum.
module prx_engine_adder (
    input  logic               clk,
    input  logic signed [17:0] a_re,
    input  logic signed [17:0] a_im,
    input  logic signed [11:0] a_exp,
    input  logic signed [17:0] b_re,
    input  logic signed [17:0] b_im,
    input  logic signed [11:0] b_exp,
    input  logic               subtract,
    output logic signed [22:0] sum_re,
    output logic signed [22:0] sum_im,
    output logic signed [11:0] sum_exp
);

    logic signed [12:0] difference;
    logic        [4:0]  a_shift;
    logic        [4:0]  b_shift;
    logic signed [21:0] a_re_aligned;
    logic signed [21:0] a_im_aligned;
    logic signed [21:0] b_re_aligned;
    logic signed [21:0] b_im_aligned;

    // ALIGNMENT
    // Four guard bits are kept below the mantissa, and a shift of 31 already clears
    // every bit, so larger differences are clamped to it.
    always_comb begin
        difference = 13'(a_exp) - 13'(b_exp);
        a_shift = '0;
        b_shift = '0;
        if (difference < 0) begin
            a_shift = (difference < -13'sd31) ? 5'd31 : 5'(-difference);
        end else begin
            b_shift = (difference > 13'sd31) ? 5'd31 : 5'(difference);
        end
        a_re_aligned = $signed({a_re, 4'b0}) >>> a_shift;
        a_im_aligned = $signed({a_im, 4'b0}) >>> a_shift;
        b_re_aligned = $signed({b_re, 4'b0}) >>> b_shift;
        b_im_aligned = $signed({b_im, 4'b0}) >>> b_shift;
    end

    // SUM
    always_ff @(posedge clk) begin
        sum_re <= subtract ? 23'(a_re_aligned) - 23'(b_re_aligned) : 23'(a_re_aligned) + 23'(b_re_aligned);
        sum_im <= subtract ? 23'(a_im_aligned) - 23'(b_im_aligned) : 23'(a_im_aligned) + 23'(b_im_aligned);
        sum_exp <= (difference < 0) ? b_exp : a_exp;
    end

endmodule
