#!/bin/bash
set -uo pipefail

out=$(realpath -m "${1:?output folder}")
partition=$(realpath -m "${2:-rtl/rx}")
cd "$(dirname "$0")/.." || exit 1
mkdir -p "$out"

# SOURCES
# The partition's file list, with its rtl/rx files taken from the folder given.
if ! python3 -c 'import json; print("\n".join(json.load(open("designs/prx_rx.json"))["files"]))' \
        > "$out/files.txt" 2> "$out/files.log"; then
    cat "$out/files.log"
    echo "RX RESTART FAIL: no file list in designs/prx_rx.json"
    exit 1
fi
sources=()
while read -r path; do
    if [[ $path == rtl/rx/* ]]; then
        path=$partition/${path#rtl/rx/}
    fi
    if [[ ! -f $path ]]; then
        echo "RX RESTART FAIL: $path is missing"
        exit 1
    fi
    sources+=("$path")
done < "$out/files.txt"
echo "partition RTL from $partition"

# BUILD
rm -rf "$out/obj" "$out/run.log"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module prx_rx_restart_tb -j 2 \
        --Mdir "$out/obj" -o Vrestart "${sources[@]}" tb/cells/sg13g2_slgcp_1.v tb/prx_rx_restart_tb.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "RX RESTART FAIL: Verilator could not build the testbench"
    exit 1
fi

# RUN
# Flops without reset start random.
timeout 300 "$out/obj/Vrestart" +verilator+seed+1 +verilator+rand+reset+2 > "$out/run.log" 2>&1
code=$?
grep -E '^(ERROR|BENCH)' "$out/run.log" | head -50
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$out/run.log" | tail -n 1)
if [[ $code -ne 0 || $verdict != "BENCH PASS" ]]; then
    echo "RX RESTART FAIL: see $out/run.log (exit $code)"
    exit 1
fi
echo "RX RESTART PASS"
