#!/bin/bash
set -uo pipefail

out=$(realpath -m "${1:?output folder}")
reference=${2:-4d07b02}
partition=$(realpath -m "${3:-rtl/rx}")
cd "$(dirname "$0")/.." || exit 1
mkdir -p "$out/reference"
rm -f "$out"/reference/*

# REFERENCE PARTITION
# Every module of the reference partition and its clock gate wrapper gets the suffix _before,
# so both partitions elaborate side by side. The kit's clock gate model is shared.
if ! git ls-tree --name-only "$reference" rtl/rx/ > "$out/reference_files.txt" 2> "$out/git.log" \
        || ! grep -q '\.sv$' "$out/reference_files.txt"; then
    cat "$out/git.log"
    echo "LOCKSTEP FAIL: no partition RTL at $reference"
    exit 1
fi
reference_files=()
for source_path in $(grep '\.sv$' "$out/reference_files.txt") rtl/common/prx_clock_gate.sv; do
    target=$out/reference/$(basename "$source_path")
    if ! git show "$reference:$source_path" > "$target.orig" 2> "$out/git.log"; then
        cat "$out/git.log"
        echo "LOCKSTEP FAIL: cannot read $source_path at $reference"
        exit 1
    fi
    sed -E 's/\b(prx_rx(_[a-z_]+)?|prx_clock_gate)\b/\1_before/g' "$target.orig" > "$target"
    reference_files+=("$target")
done
if grep -ohE '\bprx_(rx|clock_gate)[a-z_]*' "${reference_files[@]}" | grep -v '_before$'; then
    echo "LOCKSTEP FAIL: a reference module kept its name"
    exit 1
fi

partition_files=("$partition"/*.sv)
if [[ ! -f $partition/prx_rx.sv ]]; then
    echo "LOCKSTEP FAIL: $partition/prx_rx.sv is missing"
    exit 1
fi
echo "reference $reference against $partition:"
for file in "${partition_files[@]}"; do
    name=$(basename "$file")
    if [[ ! -f $out/reference/$name.orig ]]; then
        echo "  $name is new"
    elif ! cmp -s "$out/reference/$name.orig" "$file"; then
        echo "  $name differs"
    fi
done

# BUILD
depth=${LOCKSTEP_DEPTH:-32}
rm -rf "$out/obj"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module rx_lockstep_tb \
        -GDELAY_DEPTH="$depth" -j "${THREADS:-4}" --Mdir "$out/obj" -o Vlockstep "${reference_files[@]}" \
        "${partition_files[@]}" rtl/common/prx_clock_gate.sv tb/cells/sg13g2_slgcp_1.v checks/rx_lockstep_tb.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "LOCKSTEP FAIL: Verilator could not build the testbench"
    exit 1
fi

# RUNS
# Flops without reset start random, and differently in the two partitions. The seeds run
# side by side, at most THREADS at a time.
cycles=${LOCKSTEP_CYCLES:-5000000}
seeds=${LOCKSTEP_SEEDS:-1 2 3 4 5 6 7 8}
reset=()
if [[ ${LOCKSTEP_RESET:-edge} == level ]]; then
    reset=(+level_reset)
fi
echo "DELAY_DEPTH $depth, $cycles cycles per seed, power-up reset ${LOCKSTEP_RESET:-edge}"
running=0
for seed in $seeds; do
    (timeout 1200 "$out/obj/Vlockstep" +cycles="$cycles" +verilator+seed+"$seed" +verilator+rand+reset+2 \
        "${reset[@]}" > "$out/seed_$seed.log" 2>&1; echo $? > "$out/seed_$seed.code") &
    running=$((running + 1))
    if ((running >= ${THREADS:-4})); then
        wait -n
        running=$((running - 1))
    fi
done
wait

status=0
for seed in $seeds; do
    log=$out/seed_$seed.log
    code=$(cat "$out/seed_$seed.code" 2> /dev/null || echo missing)
    echo "seed $seed:"
    grep -E '^LOCKSTEP (MISMATCH|COVER|FAIL|PASS)|Assertion failed' "$log" | head -20 | sed 's/^/  /'
    if [[ $code != 0 ]] || ! grep -q '^LOCKSTEP PASS' "$log"; then
        echo "LOCKSTEP FAIL: seed $seed, see $log (exit $code)"
        status=1
    fi
done

if ((status == 0)); then
    echo "LOCKSTEP PASS"
fi
exit $status
