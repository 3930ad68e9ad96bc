// First stage of an 18x18 radix-4 Booth multiplier, which leaves the product in carry-save form.
module prx_engine_multiplier (
    input  logic               clk,
    input  logic signed [17:0] multiplicand,
    input  logic signed [17:0] multiplier,
    input  logic               negate,
    output logic        [36:0] partial_sum,
    output logic        [36:0] partial_carry
);

    logic [18:0] recode_bits;
    logic [36:0] rows [9];
    logic [36:0] carry_bits;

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
            rows[digit] = 37'(row) << (2 * digit);
        end
    end

    // CARRY-SAVE TREE
    // The ten operands are reduced to a sum and a carry word by five levels of full adders, and
    // the carry-propagate add is left to the next stage. Every word wraps at 37 bits, which holds
    // the exact result of the next stage's total.
    function automatic logic [73:0] compress(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
        return {x ^ y ^ z, 37'((x & y | x & z | y & z) << 1)};
    endfunction

    logic [36:0] level1 [6];
    logic [36:0] level2 [4];
    logic [36:0] level3 [2];
    logic [36:0] level4 [2];
    logic [36:0] level5 [2];

    always_comb begin
        {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
        {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
        {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
        {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
        {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
        {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
        {level4[0], level4[1]} = compress(level3[0], level3[1], level2[3]);
        {level5[0], level5[1]} = compress(level4[0], level4[1], carry_bits);
    end

    always_ff @(posedge clk) begin
        partial_sum <= level5[0];
        partial_carry <= level5[1];
    end

endmodule
