// Aligning complex adder: the operand with the smaller exponent is shifted right before the sum.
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

    logic signed [17:0] held_a_re;
    logic signed [17:0] held_a_im;
    logic signed [11:0] held_a_exp;
    logic signed [17:0] held_b_re;
    logic signed [17:0] held_b_im;
    logic signed [11:0] held_b_exp;
    logic               held_subtract;
    logic        [4:0]  a_shift;
    logic        [4:0]  b_shift;

    logic signed [12:0] difference;
    logic signed [12:0] reverse_difference;
    logic               a_smaller;
    logic               a_far;
    logic               b_far;

    logic signed [21:0] a_re_aligned;
    logic signed [21:0] a_im_aligned;
    logic signed [21:0] b_re_aligned;
    logic signed [21:0] b_im_aligned;

    // OPERANDS
    // The shift counts are the low five bits of the exponent differences, which a short subtractor
    // gives as the operands are taken. The shifters then start at the clock edge, while the full
    // compare picks their result.
    always_ff @(posedge clk) begin
        held_a_re <= a_re;
        held_a_im <= a_im;
        held_a_exp <= a_exp;
        held_b_re <= b_re;
        held_b_im <= b_im;
        held_b_exp <= b_exp;
        held_subtract <= subtract;
        a_shift <= 5'(b_exp) - 5'(a_exp);
        b_shift <= 5'(a_exp) - 5'(b_exp);
    end

    // ALIGNMENT
    // Four guard bits are kept below the mantissa, and a shift of 31 already clears every bit,
    // so a larger difference leaves only the sign.
    always_comb begin
        difference = 13'(held_a_exp) - 13'(held_b_exp);
        reverse_difference = 13'(held_b_exp) - 13'(held_a_exp);
        a_smaller = difference < 0;
        a_far = reverse_difference > 13'sd31;
        b_far = difference > 13'sd31;

        a_re_aligned = $signed({held_a_re, 4'b0});
        a_im_aligned = $signed({held_a_im, 4'b0});
        b_re_aligned = $signed({held_b_re, 4'b0});
        b_im_aligned = $signed({held_b_im, 4'b0});
        if (a_smaller) begin
            a_re_aligned = a_far ? $signed({22{held_a_re[17]}}) : a_re_aligned >>> a_shift;
            a_im_aligned = a_far ? $signed({22{held_a_im[17]}}) : a_im_aligned >>> a_shift;
        end else begin
            b_re_aligned = b_far ? $signed({22{held_b_re[17]}}) : b_re_aligned >>> b_shift;
            b_im_aligned = b_far ? $signed({22{held_b_im[17]}}) : b_im_aligned >>> b_shift;
        end
    end

    // SUM
    // A subtraction adds the inverted operand and a carry in. Each sum is split in a carry-select
    // form: the high half is formed for both carries while the low half settles.
    function automatic logic [22:0] add_select(input logic signed [21:0] a, input logic signed [21:0] b,
                                                input logic subtract_b);
        logic [22:0] first;
        logic [22:0] second;
        logic [11:0] low;
        logic [11:0] high;
        logic [11:0] high_carried;
        first = 23'(a);
        second = 23'(subtract_b ? ~b : b);
        low = {1'b0, first[10:0]} + {1'b0, second[10:0]} + 12'(subtract_b);
        high = first[22:11] + second[22:11];
        high_carried = first[22:11] + second[22:11] + 12'd1;
        return {low[11] ? high_carried : high, low[10:0]};
    endfunction

    always_ff @(posedge clk) begin
        sum_re <= add_select(a_re_aligned, b_re_aligned, held_subtract);
        sum_im <= add_select(a_im_aligned, b_im_aligned, held_subtract);
        sum_exp <= a_smaller ? held_b_exp : held_a_exp;
    end

endmodule
