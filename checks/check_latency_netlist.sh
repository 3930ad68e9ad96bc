#!/bin/bash
set -uo pipefail

top_netlist=$1
rx_netlist=$2
out=$3
threads=${THREADS:-4}
run=+test=workload
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
    echo "LATENCY FAIL: $*"
    exit 1
}

mkdir -p "$out"
rm -rf "$out/obj" "$out/runs"
for file in "$top_netlist" "$rx_netlist" "$liberty" tb/cells/sg13g2_slgcp_1.v \
            "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    [[ -f $file ]] || fail "$file is missing"
done
python3 -c 'import json, sys; sys.exit(sys.argv[1] not in json.load(open("design.json"))["bench"]["plusargs"])' "$run" \
    || fail "design.json has no bench run '$run'"
echo "top $top_netlist"
echo "partition $rx_netlist"
start_seconds=$SECONDS

# PROBES
python3 checks/latency_probes.py "$top_netlist" > "$out/latency_probes.svh" \
    || fail "the monitor's signals are not all in $top_netlist"

# CELL MODELS
# The kit's Verilog models do not serve Verilator: their flops read inputs
# that only specify blocks drive, which it ignores, and as table primitives
# they update at once, so a flop behind more tree buffers than its driver
# takes the new value. The cells are therefore modelled from the kit's
# Liberty functions, with flops that update like RTL registers, and the
# clock gate, whose state table Yosys leaves out, comes from tb/cells.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/sg13g2_stdcell_liberty.v" \
    > "$out/cell_models.log" 2>&1 || fail "Yosys could not write cell models from $liberty, see $out/cell_models.log"
grep -q '^module sg13g2_sdfrbpq_1' "$out/sg13g2_stdcell_liberty.v" || fail "the cell models hold no scan flop"
! grep -q '^module sg13g2_slgcp_1' "$out/sg13g2_stdcell_liberty.v" || fail "the cell models hold a clock gate of their own"

# BUILD
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module prx_latency_harness \
    -j "$threads" --threads 1 --output-split 4000 -MAKEFLAGS OPT_FAST=-O1 +define+FUNCTIONAL +define+NETLIST \
    +incdir+"$out" --Mdir "$out/obj" -o Vharness tb/prx_tb.sv "$top_netlist" "$rx_netlist" \
    "$out/sg13g2_stdcell_liberty.v" tb/cells/sg13g2_slgcp_1.v \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    checks/prx_latency_harness.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "Verilator could not build the netlists"; }
echo "build time $(( (SECONDS - start_seconds) / 60 )) min $(( (SECONDS - start_seconds) % 60 )) s"

# WORKLOAD
LATENCY_RUN_SECONDS=${LATENCY_RUN_SECONDS:-3600} checks/check_latency.sh "$out/obj/Vharness" "$out/runs" "$run"
status=$?
echo "run time $(( (SECONDS - start_seconds) / 60 )) min $(( (SECONDS - start_seconds) % 60 )) s"
exit $status
