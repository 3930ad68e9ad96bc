// Two-stage normalizer that turns a wide complex value into an 18-bit block-floating result.
module prx_engine_normalizer (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               in_valid,
    input  logic [3:0]         in_dest,
    input  logic signed [39:0] in_re,
    input  logic signed [39:0] in_im,
    input  logic signed [13:0] in_exp,
    input  logic               in_zero,   // no bit differs from the sign
    input  logic        [5:0]  in_shift,  // leading sign bits beyond the first
    output logic               out_valid,
    output logic [3:0]         out_dest,
    output logic signed [17:0] out_re,
    output logic signed [17:0] out_im,
    output logic signed [11:0] out_exp
);

    localparam logic signed [11:0] EXP_ZERO = -12'sd2048;

    logic signed [39:0] shifted_re;
    logic signed [39:0] shifted_im;
    logic        [18:0] kept_re;
    logic        [18:0] kept_im;

    logic               held_valid;
    logic        [3:0]  held_dest;
    logic               held_zero;
    logic        [18:0] held_re;
    logic        [18:0] held_im;
    logic signed [13:0] held_exp;

    // SHIFT
    // The leading-sign count comes with the value, counted over both parts, since they share one
    // exponent.
    always_comb begin
        shifted_re = in_re <<< in_shift;
        shifted_im = in_im <<< in_shift;
        kept_re = shifted_re[39:21];
        kept_im = shifted_im[39:21];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        held_dest <= in_dest;
        held_zero <= in_zero;
        held_re <= kept_re;
        held_im <= kept_im;
        held_exp <= in_exp - 14'(in_shift);
    end

    // ROUNDING
    // Rounding up the largest positive mantissa would overflow, so it saturates instead.
    function automatic logic signed [17:0] round_mantissa(input logic [18:0] value, input logic zero);
        logic [17:0] truncated;
        truncated = value[18:1];
        if (zero) begin
            return '0;
        end
        if (value[0] && truncated != 18'h1FFFF) begin
            return truncated + 18'd1;
        end
        return truncated;
    endfunction

    assign out_valid = held_valid;
    assign out_dest = held_dest;
    assign out_re = round_mantissa(held_re, held_zero);
    assign out_im = round_mantissa(held_im, held_zero);

    always_comb begin
        if (held_zero) begin
            out_exp = EXP_ZERO;
        end else if (held_exp > 14'sd2047) begin
            out_exp = 12'sd2047;
        end else if (held_exp < -14'sd2047) begin
            out_exp = -12'sd2047;
        end else begin
            out_exp = 12'(held_exp);
        end
    end

endmodule
