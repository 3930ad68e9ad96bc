#!/bin/bash
set -uo pipefail

top_netlist=$1
rx_netlist=$2
out=$3
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

for file in "$top_netlist" "$rx_netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
            "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    if [[ ! -f $file ]]; then
        echo "FOUR-STATE FAIL: $file is missing"
        exit 1
    fi
done

# BUILD
# Icarus reads neither the RTL's concurrent assertions nor "inside", so the
# synthesized netlists run with the kit's cell models. It cannot model the
# cells' edge-sensitive ifnone paths, which only carry delays.
if ! iverilog -g2012 -DFUNCTIONAL -s prx_four_state_tb -o "$out/four_state.vvp" checks/prx_four_state_tb.sv \
        "$top_netlist" "$rx_netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
        > "$out/build.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$out/build.log" | head -20
    echo "FOUR-STATE FAIL: Icarus could not build the netlists"
    exit 1
fi

# RUN
timeout 600 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1
code=$?
grep '^FOUR-STATE' "$out/run.log" | head -40
if [[ $code -ne 0 ]] || ! grep -q '^FOUR-STATE PASS$' "$out/run.log"; then
    echo "FOUR-STATE FAIL: see $out/run.log (exit $code)"
    exit 1
fi
