// Complex mixer: two radix-4 Booth multipliers sharing the sample as multiplier.
module prx_rx_mixer (
    input  logic               clk,
    input  logic signed [15:0] sample,
    input  logic signed [15:0] cosine,
    input  logic signed [15:0] sine_negated,
    output logic signed [16:0] product_i,
    output logic signed [16:0] product_q
);

    localparam int TERMS = 8;

    // BOOTH TERMS
    function automatic logic [31:0] booth_term(input logic [2:0] digit, input logic signed [15:0] factor);
        logic signed [17:0] term;
        case (digit)
            3'b001, 3'b010: term = 18'(factor);
            3'b011: term = 18'(factor) <<< 1;
            3'b100: term = -(18'(factor) <<< 1);
            3'b101, 3'b110: term = -18'(factor);
            default: term = '0;
        endcase
        return 32'(term);
    endfunction

    // CARRY-SAVE ADDERS
    function automatic logic [31:0] csa_sum(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        return a ^ b ^ c;
    endfunction

    function automatic logic [31:0] csa_carry(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
        return ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    logic [16:0]          digits;
    logic [TERMS-1:0][2:0] window;

    assign digits = {sample, 1'b0};

    for (genvar j = 0; j < TERMS; j++) begin : g_window
        assign window[j] = digits[2*j +: 3];
    end

    logic [1:0][15:0] factor;
    logic [1:0][16:0] product;

    assign factor[0] = cosine;
    assign factor[1] = sine_negated;

    for (genvar part = 0; part < 2; part++) begin : g_part
        logic [TERMS-1:0][31:0] terms;
        logic [31:0] level1_sum_a;
        logic [31:0] level1_carry_a;
        logic [31:0] level1_sum_b;
        logic [31:0] level1_carry_b;
        logic [31:0] level2_sum_a;
        logic [31:0] level2_carry_a;
        logic [31:0] level2_sum_b;
        logic [31:0] level2_carry_b;
        logic [31:0] level3_sum;
        logic [31:0] level3_carry;
        logic [31:0] partial_sum;
        logic [31:0] partial_carry;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [31:0] full;                      // low bits only carry into the result
        /* verilator lint_on UNUSEDSIGNAL */
        logic [16:0] result;

        for (genvar j = 0; j < TERMS; j++) begin : g_term
            assign terms[j] = booth_term(window[j], signed'(factor[part])) << (2 * j);
        end

        // REDUCTION TREE
        assign level1_sum_a = csa_sum(terms[0], terms[1], terms[2]);
        assign level1_carry_a = csa_carry(terms[0], terms[1], terms[2]);
        assign level1_sum_b = csa_sum(terms[3], terms[4], terms[5]);
        assign level1_carry_b = csa_carry(terms[3], terms[4], terms[5]);

        assign level2_sum_a = csa_sum(level1_sum_a, level1_carry_a, level1_sum_b);
        assign level2_carry_a = csa_carry(level1_sum_a, level1_carry_a, level1_sum_b);
        assign level2_sum_b = csa_sum(level1_carry_b, terms[6], terms[7]);
        assign level2_carry_b = csa_carry(level1_carry_b, terms[6], terms[7]);

        assign level3_sum = csa_sum(level2_sum_a, level2_carry_a, level2_sum_b);
        assign level3_carry = csa_carry(level2_sum_a, level2_carry_a, level2_sum_b);

        always_ff @(posedge clk) begin
            partial_sum <= csa_sum(level3_sum, level3_carry, level2_carry_b);
            partial_carry <= csa_carry(level3_sum, level3_carry, level2_carry_b);
        end

        // CARRY-PROPAGATE ADDER
        assign full = partial_sum + partial_carry;

        always_ff @(posedge clk) begin
            result <= full[31:15];
        end

        assign product[part] = result;
    end

    assign product_i = signed'(product[0]);
    assign product_q = signed'(product[1]);

endmodule
