#!/bin/bash
set -uo pipefail

harness=$1
rx_odb=$2
top_odb=$3
top_netlist=$4
out=$5
limit_pct=15
annotated_min_pct=95
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
openroad_run="openroad -no_init -no_splash -exit -threads 2"
export PLATFORM_DIR RX_VIEWS

fail() {
    echo "POWER FAIL: $*"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/*.vcd
for file in "$harness" "$rx_odb" "$RX_VIEWS/prx_rx.lef" "$RX_VIEWS/prx_rx_typ.lib"; do
    [[ -f $file ]] || fail "$file is missing"
done

# WORKLOAD ON RTL
# The bench's own run gives the windows and a trace of the top's pins.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "cannot read the clock period from design.json"
timeout 120 "$harness" +test=workload +period_ns="$period" +pin_trace="$out/workload.trace" > "$out/workload.log" 2>&1 \
    || fail "the workload run did not finish, see $out/workload.log"
grep -q '^BENCH PASS' "$out/workload.log" || fail "the workload run failed, see $out/workload.log"

figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { if (value == "") exit 1; print value }' "$out/workload.log"
}
full_start=$(figure full_start_ns) || fail "the workload printed no full_start_ns"
full_end=$(figure full_end_ns) || fail "the workload printed no full_end_ns"
idle_start=$(figure idle_start_ns) || fail "the workload printed no idle_start_ns"
idle_end=$(figure idle_end_ns) || fail "the workload printed no idle_end_ns"
echo "full window $full_start to $full_end ns, idle window $idle_start to $idle_end ns"

# NETLISTS
# The partition runs as placed. The top runs as placed once its database
# exists, else as synthesized.
cat > "$out/export.tcl" <<TCL
read_lef $PLATFORM_DIR/lef/sg13g2_tech.lef
read_lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef
read_lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $RX_VIEWS/prx_rx.lef
read_db \$::env(EXPORT_ODB)
write_verilog \$::env(EXPORT_NETLIST)
TCL
EXPORT_ODB=$rx_odb EXPORT_NETLIST=$out/prx_rx.v $openroad_run "$out/export.tcl" > "$out/export_rx.log" 2>&1 \
    || fail "cannot write the partition netlist, see $out/export_rx.log"
if [[ -f $top_odb ]]; then
    top_design=$top_odb
    top_sim=$out/prx_top.v
    EXPORT_ODB=$top_odb EXPORT_NETLIST=$top_sim $openroad_run "$out/export.tcl" > "$out/export_top.log" 2>&1 \
        || fail "cannot write the top netlist, see $out/export_top.log"
else
    [[ -f $top_netlist ]] || fail "neither $top_odb nor $top_netlist exists"
    top_design=$top_netlist
    top_sim=$top_netlist
    echo "the top has no placed database yet, so its synthesized netlist is used"
fi

# ACTIVITY
# The netlists replay the recorded pins, once per window, and must give the
# RTL's beats and read data.
iverilog -g2012 -DFUNCTIONAL -s prx_power_replay -o "$out/replay.vvp" checks/prx_power_replay.sv \
    "$top_sim" "$out/prx_rx.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    > "$out/replay_build.log" 2>&1 || fail "Icarus could not build the netlists, see $out/replay_build.log"

replay() {
    timeout 900 vvp -n "$out/replay.vvp" +pin_trace="$out/workload.trace" +vcd="$out/$1.vcd" \
        +from_ns="$2" +to_ns="$3" > "$out/replay_$1.log" 2>&1
}
replay full "$full_start" "$full_end" &
full_job=$!
replay idle "$idle_start" "$idle_end" &
idle_job=$!
wait $full_job || fail "the full-load replay did not finish, see $out/replay_full.log"
wait $idle_job || fail "the idle replay did not finish, see $out/replay_idle.log"
for window in full idle; do
    grep -q '^REPLAY PASS' "$out/replay_$window.log" || fail "the netlists did not follow the RTL run, see $out/replay_$window.log"
done

# POWER
# Typical corner, standard cells only.
vcds="full $out/full.vcd idle $out/idle.vcd"
POWER_LEVEL=prx_rx POWER_DESIGN=$rx_odb POWER_SDC=constraints/prx_rx.sdc POWER_VCDS=$vcds \
    POWER_SCOPES="prx_power_replay/dut/u_rx_a1 prx_power_replay/dut/u_rx_b1 prx_power_replay/dut/u_rx_a2 prx_power_replay/dut/u_rx_b2" \
    $openroad_run checks/prx_power.tcl > "$out/power_rx.log" 2>&1 &
rx_job=$!
POWER_LEVEL=prx_top POWER_DESIGN=$top_design POWER_SDC=constraints/prx_top.sdc POWER_VCDS=$vcds \
    POWER_SCOPES="prx_power_replay/dut" \
    $openroad_run checks/prx_power.tcl > "$out/power_top.log" 2>&1 &
top_job=$!
wait $rx_job || fail "the partition power run failed, see $out/power_rx.log"
wait $top_job || fail "the top power run failed, see $out/power_top.log"
rm -f "$out"/*.vcd

cat "$out/power_rx.log" "$out/power_top.log" | grep '^POWER ' > "$out/power.txt"
python3 checks/power_summary.py "$out/power.txt" "$limit_pct" "$annotated_min_pct"
