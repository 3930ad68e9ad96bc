// First stage of an 18x18 radix-4 Booth multiplier, which leaves the product as two partial sums.
module prx_engine_multiplier (
    input  logic               clk,
    input  logic signed [17:0] multiplicand,
    input  logic signed [17:0] multiplier,
    input  logic               negate,
    output logic signed [35:0] partial_low,
    output logic signed [35:0] partial_high
);

    logic        [18:0] recode_bits;
    logic signed [35:0] rows [9];
    logic        [35:0] carry_bits;

    // BOOTH ROWS
    // A negated row is inverted and its carry bit added below, so a zero digit under
    // negation becomes all ones plus one, which is still zero.
    always_comb begin
        recode_bits = {multiplier, 1'b0};
        carry_bits = '0;
        for (int digit = 0; digit < 9; digit++) begin
            logic [2:0]         group_bits;
            logic               take_one;
            logic               take_two;
            logic               invert;
            logic signed [18:0] row;
            group_bits = recode_bits[2*digit +: 3];
            take_one = group_bits[0] ^ group_bits[1];
            take_two = (group_bits == 3'b011) | (group_bits == 3'b100);
            invert = (group_bits[2] & ~(group_bits[1] & group_bits[0])) ^ negate;
            row = take_two ? {multiplicand, 1'b0} : (take_one ? 19'(multiplicand) : 19'sd0);
            if (invert) begin
                row = ~row;
            end
            carry_bits[2*digit] = invert;
            rows[digit] = 36'(row) <<< (2 * digit);
        end
    end

    // PARTIAL SUMS
    always_ff @(posedge clk) begin
        partial_low <= rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + $signed(carry_bits);
        partial_high <= rows[5] + rows[6] + rows[7] + rows[8];
    end

endmodule
