// Holds the engine multiplier's carry-save words to the exact signed product.
module multiplier_exact_tb;

    logic               clk = 1'b0;
    logic signed [17:0] multiplicand;
    logic signed [17:0] multiplier;
    logic               negate;
    logic        [36:0] partial_sum;
    logic        [36:0] partial_carry;

    prx_engine_multiplier u_multiplier (
        .clk           (clk),
        .multiplicand  (multiplicand),
        .multiplier    (multiplier),
        .negate        (negate),
        .partial_sum   (partial_sum),
        .partial_carry (partial_carry)
    );

    // CORNERS AND RANDOM OPERANDS
    // The corners come first, each pair with and without negation.
    logic signed [17:0] corner [6] = '{-18'sd131072, 18'sd131071, 18'sd0, 18'sd1, -18'sd1, -18'sd131071};
    int vectors;
    int errors = 0;

    initial begin
        if (!$value$plusargs("vectors=%d", vectors)) begin
            vectors = 1000000;
        end
        for (int index = 0; index < vectors; index++) begin
            logic signed [36:0] exact;
            if (index < 72) begin
                multiplicand = corner[index % 6];
                multiplier = corner[(index / 6) % 6];
                negate = (index / 36) % 2;
            end else begin
                multiplicand = $urandom;
                multiplier = $urandom;
                negate = $urandom;
            end
            #1 clk = 1'b1;
            #1 clk = 1'b0;
            exact = 37'(multiplicand) * 37'(multiplier);
            if (negate) begin
                exact = -exact;
            end
            if (37'(partial_sum + partial_carry) !== exact) begin
                errors++;
                if (errors <= 5) begin
                    $display("MULTIPLIER MISMATCH %0d x %0d negate %0d: %0d, exact %0d", multiplicand, multiplier,
                        negate, $signed(37'(partial_sum + partial_carry)), exact);
                end
            end
        end
        if (errors == 0) begin
            $display("MULTIPLIER PASS: %0d vectors", vectors);
        end else begin
            $display("MULTIPLIER FAIL: %0d of %0d vectors", errors, vectors);
        end
        $finish;
    end

endmodule
