#!/bin/bash
set -uo pipefail

# The aligning adder was retimed after RTL freeze: it now registers its own
# operands and decides the alignment as it takes them. This proves it equal,
# cycle for cycle at its outputs, to the frozen engine's operand registers and
# adder, read from git at REFERENCE.
reference=${REFERENCE:-f5e575a}
gate=${GATE:-rtl/top/prx_engine_adder.sv}
out=$1
mkdir -p "$out"

if ! git show "$reference:rtl/top/prx_engine_adder.sv" > "$out/reference.sv"; then
    echo "ADDER EQUIV FAIL: no adder at $reference"
    exit 1
fi
if [[ ! -f $gate ]]; then
    echo "ADDER EQUIV FAIL: $gate is missing"
    exit 1
fi
sed 's/^module prx_engine_adder\b/module adder_frozen/' "$out/reference.sv" > "$out/gold.sv"
sed 's/^module prx_engine_adder\b/module adder_retimed/' "$gate" > "$out/gate.sv"

# The frozen engine registered the operands ahead of the adder.
cat >> "$out/gold.sv" <<VERILOG
module adder_reference (
    input  logic               clk,
    input  logic signed [17:0] a_re, a_im, b_re, b_im,
    input  logic signed [11:0] a_exp, b_exp,
    input  logic               subtract,
    output logic signed [22:0] sum_re, sum_im,
    output logic signed [11:0] sum_exp
);
    logic signed [17:0] add_a_re, add_a_im, add_b_re, add_b_im;
    logic signed [11:0] add_a_exp, add_b_exp;
    logic               add_subtract;
    always_ff @(posedge clk) begin
        add_a_re <= a_re;
        add_a_im <= a_im;
        add_a_exp <= a_exp;
        add_b_re <= b_re;
        add_b_im <= b_im;
        add_b_exp <= b_exp;
        add_subtract <= subtract;
    end
    adder_frozen u_adder (.clk, .a_re(add_a_re), .a_im(add_a_im), .a_exp(add_a_exp), .b_re(add_b_re),
        .b_im(add_b_im), .b_exp(add_b_exp), .subtract(add_subtract), .sum_re, .sum_im, .sum_exp);
endmodule
VERILOG

# Both hold two register stages, so the outputs two cycles on depend only on
# the inputs, and induction over equal outputs closes within a few steps.
cat > "$out/equiv.ys" <<SCRIPT
read_slang $out/gold.sv $out/gate.sv --top adder_reference --top adder_retimed
proc
opt_clean
miter -equiv -flatten -make_assert adder_reference adder_retimed miter
hierarchy -top miter
flatten
opt
sat -verify -prove-asserts -set-init-zero -tempinduct -maxsteps 4 -seq 1 -show-inputs -show-outputs miter
SCRIPT

timeout 600 yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1
code=$?
if [[ $code -ne 0 ]] || ! grep -q 'Induction step proven: SUCCESS!' "$out/equiv.log"; then
    grep -A24 'Time Signal' "$out/equiv.log" | head -30
    echo "ADDER EQUIV FAIL: see $out/equiv.log (exit $code)"
    exit 1
fi
echo "ADDER EQUIV PASS: $gate equals the adder at $reference"
