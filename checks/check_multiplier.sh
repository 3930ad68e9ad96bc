#!/bin/bash
set -uo pipefail

multiplier=${MULTIPLIER:-rtl/top/prx_engine_multiplier.sv}
out=$1
vectors=${2:-1000000}
mkdir -p "$out"

if [[ ! -f $multiplier ]]; then
    echo "MULTIPLIER FAIL: $multiplier is missing"
    exit 1
fi
if ! iverilog -g2012 -s multiplier_exact_tb -o "$out/multiplier.vvp" "$multiplier" checks/multiplier_exact_tb.sv \
        > "$out/build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/build.log" | head -20
    echo "MULTIPLIER FAIL: Icarus could not build the testbench"
    exit 1
fi
timeout 1200 vvp -n "$out/multiplier.vvp" "+vectors=$vectors" > "$out/run.log" 2>&1
code=$?
grep '^MULTIPLIER' "$out/run.log" | head -8
if [[ $code -ne 0 ]] || ! grep -q '^MULTIPLIER PASS' "$out/run.log"; then
    echo "MULTIPLIER FAIL: see $out/run.log (exit $code)"
    exit 1
fi
