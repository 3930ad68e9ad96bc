#!/bin/bash
set -uo pipefail

out=$(realpath -m "${1:?output folder}")
reference=${2:-f5e575a}
engine=$(realpath -m "${3:-rtl/top}")
cd "$(dirname "$0")/.." || exit 1
files=(prx_engine_terms prx_engine_program prx_engine_multiplier prx_engine_adder prx_engine_normalizer prx_engine)
mkdir -p "$out/reference"

# REFERENCE ENGINE
# Every module of the reference engine and its clock gate wrapper gets the suffix _before,
# so both engines elaborate side by side. The kit's clock gate model is shared.
reference_files=()
for source_path in "${files[@]/#/rtl/top/}" rtl/common/prx_clock_gate; do
    source_path=$source_path.sv
    target=$out/reference/$(basename "$source_path")
    if ! git show "$reference:$source_path" > "$target.orig" 2> "$out/git.log"; then
        cat "$out/git.log"
        echo "LOCKSTEP FAIL: cannot read $source_path at $reference"
        exit 1
    fi
    sed -E 's/\b(prx_engine(_[a-z]+)?|prx_clock_gate)\b/\1_before/g' "$target.orig" > "$target"
    reference_files+=("$target")
done
if grep -ohE '\bprx_(engine|clock_gate)[a-z_]*' "${reference_files[@]}" | grep -v '_before$'; then
    echo "LOCKSTEP FAIL: a reference module kept its name"
    exit 1
fi

engine_files=()
for file in "${files[@]}"; do
    if [[ ! -f $engine/$file.sv ]]; then
        echo "LOCKSTEP FAIL: $engine/$file.sv is missing"
        exit 1
    fi
    engine_files+=("$engine/$file.sv")
done
echo "reference $reference against $engine:"
for file in "${files[@]}"; do
    if ! cmp -s "$out/reference/$file.sv.orig" "$engine/$file.sv"; then
        echo "  $file.sv differs"
    fi
done

# BUILD
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module engine_lockstep_tb \
        -j "${THREADS:-4}" --Mdir "$out/obj" -o Vlockstep "${reference_files[@]}" "${engine_files[@]}" \
        rtl/common/prx_clock_gate.sv tb/cells/sg13g2_slgcp_1.v checks/engine_lockstep_tb.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "LOCKSTEP FAIL: Verilator could not build the testbench"
    exit 1
fi

# RUNS
# Flops without reset start random, and differently in the two engines.
cycles=${LOCKSTEP_CYCLES:-1000000}
status=0
for seed in 1 2 3 4; do
    log=$out/seed_$seed.log
    timeout 1200 "$out/obj/Vlockstep" +cycles="$cycles" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1
    code=$?
    echo "seed $seed:"
    grep -E '^LOCKSTEP (MISMATCH|COVER|FAIL|PASS)|Assertion failed' "$log" | head -20 | sed 's/^/  /'
    if [[ $code -ne 0 ]] || ! grep -q '^LOCKSTEP PASS' "$log"; then
        echo "LOCKSTEP FAIL: seed $seed, see $log (exit $code)"
        status=1
    fi
done

if ((status == 0)); then
    echo "LOCKSTEP PASS"
fi
exit $status
