#!/usr/bin/env bash
set -euo pipefail

level=${1:?level: prx_rx or prx_top}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
threads=4
start=$SECONDS

# DATABASE
# The latest stage that exists is taken. SCAN_ODB names another database.
case $level in
    prx_rx)
        stages="final/prx_rx 6_final 5_route 5_2_route 4_cts 3_2_place"
        ;;
    prx_top)
        stages="final/prx_top route cts placed"
        ;;
    *)
        echo "scan shift: unknown level $level" >&2
        exit 1
        ;;
esac
odb=${SCAN_ODB:-}
if [[ -z $odb ]]; then
    for stage in $stages; do
        if [[ -f build/$level/$stage.odb ]]; then
            odb=build/$level/$stage.odb
            break
        fi
    done
fi
if [[ -z $odb || ! -f $odb ]]; then
    echo "scan shift FAIL: no database for $level (looked for build/$level/{${stages// /,}}.odb)" >&2
    exit 1
fi
echo "scan shift $level on $odb ($(date -r "$odb" '+%F %T'))"

# Another database gets results of its own, so that the top keeps using
# the partition netlist of the latest stage.
results=build/scan/$level
if [[ -n ${SCAN_ODB:-} ]]; then
    results=build/scan/$level.$(basename "$odb" .odb)
fi

rm -rf "$results"
mkdir -p "$results"

# NETLIST AND CHAIN TRACE
# The top counts each partition chain at the length traced in the partition.
sram=RM_IHPSG13_2P_512x32_c2_bm_bist
trace_env=(SCAN_ODB="$odb" SCAN_RESULTS="$results" SCAN_SRAM=$sram)
sources=()
defines=()
if [[ $level == prx_top ]]; then
    partition=build/scan/prx_rx
    if [[ ! -f $partition/chains.txt || ! -f $partition/netlist.v ]]; then
        echo "scan shift FAIL: run the prx_rx level first, $partition has no netlist" >&2
        exit 1
    fi
    trace_env+=(SCAN_PARTITION_CHAINS=$partition/chains.txt SCAN_PARTITION_MASTER=prx_rx)
    sources+=("$partition/netlist.v")
    defines+=(+define+SCAN_TOP)
fi
env "${trace_env[@]}" openroad -threads $threads -exit -no_init -no_splash \
    checks/scan_shift_netlist.tcl > "$results/trace.log" 2>&1 || {
    grep -E '^chain|ERROR|Error|failed' "$results/trace.log" >&2
    echo "scan shift FAIL: chain trace of $odb" >&2
    exit 1
}

# CELL MODELS
# Yosys writes a model of every cell with a Liberty function. The clock
# gates have none, so the project's model of sg13g2_slgcp_1 is added.
yosys -q -l "$results/cells.log" \
    -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    -p "write_verilog -noattr $results/cells.v"

# BUILD
verilator --binary --timing -j $threads --threads 1 --timescale 1ns/1ps \
    -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    --top-module scan_shift_tb -I"$results" -Mdir "$results/obj" -o scan_shift "${defines[@]}" \
    "$results/cells.v" tb/cells/sg13g2_slgcp_1.v checks/scan_shift_sram.sv \
    "${sources[@]}" "$results/netlist.v" checks/scan_shift_tb.sv > "$results/verilate.log" 2>&1 || {
    grep -E '%Error' "$results/verilate.log" | head -20 >&2
    echo "scan shift FAIL: Verilator build, see $results/verilate.log" >&2
    exit 1
}

# SHIFT
# Verilator has no X, so every flop and undriven net starts at a random
# value. Two runs with different seeds must both give the exact patterns,
# which they would not if scan_out depended on an unknown value.
status=0
for seed in 1 2; do
    if ! "$results/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+$seed \
        > "$results/shift_$seed.log" 2>&1; then
        status=1
    fi
    if ! grep -q '^scan shift passed' "$results/shift_$seed.log"; then
        status=1
    fi
done

# REPORT
{
    echo "database $odb"
    grep -E '^(chain|macros)' "$results/chains.txt"
    for seed in 1 2; do
        echo "seed $seed"
        grep -E '^(chain|macros|scan shift)|ERROR|Error|FAIL' "$results/shift_$seed.log" || echo "no result"
    done
    echo "time $((SECONDS - start)) s"
} | tee "$results/report.txt"

if [[ $status -ne 0 ]]; then
    echo "scan shift FAIL: $level, see $results/report.txt" >&2
    exit 1
fi
echo "scan shift PASS: $level"
