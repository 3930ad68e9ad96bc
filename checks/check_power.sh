#!/bin/bash
set -uo pipefail

harness=$1
rx_odb=$2
rx_spef=$3
top_odb=$4
top_spef=$5
out=$6
limit_pct=15
annotated_min_pct=95
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
openroad_run="openroad -no_init -no_splash -exit -threads 1"
export PLATFORM_DIR

fail() {
    echo "POWER FAIL: $*"
    exit 1
}

mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/power.txt
for file in "$harness" "$rx_odb" "$rx_spef" "$top_odb" "$top_spef"; do
    [[ -f $file ]] || fail "$file is missing"
done

# Parasitics older than their database belong to an earlier layout.
[[ $rx_spef -nt $rx_odb ]] || fail "$rx_spef is older than $rx_odb"
[[ $top_spef -nt $top_odb ]] || fail "$top_spef is older than $top_odb"
echo "partition $rx_odb with $rx_spef"
echo "top $top_odb with $top_spef"
start_seconds=$SECONDS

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

# Both windows end before the first result beat. A third replay therefore
# runs on to midway between the 16th and 17th beat, so that the routed
# netlists, clock trees included, are compared with the RTL on corrected
# results from all four partitions.
checked_beats=16
check_end=$(awk -v count="$checked_beats" '$1 == "B" { beats++; if (beats == count) first = $2; if (beats == count + 1) { printf "%.1f\n", (first + $2) / 2000.0; exit } }' \
    "$out/workload.trace")
[[ -n $check_end ]] || fail "the workload trace holds fewer than $((checked_beats + 1)) result beats"

# NETLISTS
cat > "$out/export.tcl" <<'TCL'
read_db $::env(EXPORT_ODB)
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)
TCL
EXPORT_ODB=$rx_odb EXPORT_NETLIST=$out/prx_rx.v $openroad_run "$out/export.tcl" > "$out/export_rx.log" 2>&1 &
rx_job=$!
EXPORT_ODB=$top_odb EXPORT_NETLIST=$out/prx_top.v $openroad_run "$out/export.tcl" > "$out/export_top.log" 2>&1 &
top_job=$!
wait $rx_job || fail "cannot write the partition netlist, see $out/export_rx.log"
wait $top_job || fail "cannot write the top netlist, see $out/export_top.log"

# CELL MODELS
# With zero delays, a register behind more tree buffers than its driver
# takes its clock edge after the driver's output has already changed, and
# the routed netlists then lose data. Flop and latch outputs therefore get
# 10 ps in a copy of the kit's models written for this run. Clock gates keep
# zero delay, since their output is a clock.
awk '{ body = body $0 "\n" }
    /^endmodule/ {
        if (body ~ /ihp_(dff|latch)/ && body !~ /module sg13g2_s?lgcp/) {
            delayed += gsub(/\tbuf \(Q, /, "\tbuf #0.01 (Q, ", body)
            delayed += gsub(/\tbuf \(Q_N, /, "\tbuf #0.01 (Q_N, ", body)
        }
        printf "%s", body
        body = ""
    }
    END { printf "%s", body; print delayed > "/dev/stderr" }' \
    "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v" 2> "$out/delayed_outputs.txt" \
    || fail "cannot write the delayed cell models"
(( $(cat "$out/delayed_outputs.txt") > 0 )) || fail "no flop output was delayed in the cell models"

# SRAM MODEL
# The banks read port A on the first pulse of an average and discard the
# word, but the synthesized sum can still pass an unknown word through where
# it cancels, which the RTL's two-state run never sees. The macros therefore
# start with random known words, as silicon does. Random rather than zero,
# so that a netlist which does add a stale word still gives wrong beats.
awk 'BEGIN { srand(1); for (word = 0; word < 512; word++) printf "%04x%04x\n", int(rand() * 65536), int(rand() * 65536) }' \
    > "$out/sram_preset.hex" || fail "cannot write the SRAM words"

# The model's unused access times are dropped as well. OpenSTA's VCD reader
# skips real values, and a real whose identifier begins with # is then taken
# for a timestamp and stops read_vcd.
awk -v words="$out/sram_preset.hex" '
    /^real time_[ab];$/ || /^ *time_[ab]=\$realtime;$/ { dropped++; next }
    { print }
    /^reg \[P_DATA_WIDTH-1:0\] +mem_arr \[0:P_ADDR_COUNT-1\];/ {
        printf "initial $readmemh(\"%s\", mem_arr);\n", words
        preset++
    }
    END { if (preset != 1 || dropped != 4) exit 1 }' \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/sram_core_preset.v" \
    || fail "cannot write the preset SRAM model"

# ACTIVITY
# The netlists replay the recorded pins, once per window, and must give the
# RTL's beats and read data.
iverilog -g2012 -DFUNCTIONAL -s prx_power_replay -o "$out/replay.vvp" checks/prx_power_replay.sv \
    "$out/prx_top.v" "$out/prx_rx.v" "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$out/sram_core_preset.v" \
    > "$out/replay_build.log" 2>&1 || fail "Icarus could not build the netlists, see $out/replay_build.log"

replay() {
    timeout 1800 vvp -n "$out/replay.vvp" +pin_trace="$out/workload.trace" +vcd="$out/$1.vcd" \
        +from_ns="$2" +to_ns="$3" > "$out/replay_$1.log" 2>&1
}
replay full "$full_start" "$full_end" &
full_job=$!
replay idle "$idle_start" "$idle_end" &
idle_job=$!
replay results "$check_end" "$check_end" &
results_job=$!
wait $full_job || fail "the full-load replay did not finish, see $out/replay_full.log"
wait $idle_job || fail "the idle replay did not finish, see $out/replay_idle.log"
wait $results_job || fail "the result replay did not finish, see $out/replay_results.log"
for run in full idle results; do
    grep -q '^REPLAY PASS' "$out/replay_$run.log" || fail "the netlists did not follow the RTL run, see $out/replay_$run.log"
done
rm -f "$out/results.vcd"
grep '^REPLAY [0-9]' "$out/replay_results.log"

# POWER
# Typical corner, standard cells only.
vcds="full $out/full.vcd idle $out/idle.vcd"
POWER_LEVEL=prx_rx POWER_DESIGN=$rx_odb POWER_SPEF=$rx_spef POWER_SDC=constraints/prx_rx.sdc POWER_VCDS=$vcds \
    POWER_SCOPES="prx_power_replay/dut/u_rx_a1 prx_power_replay/dut/u_rx_b1 prx_power_replay/dut/u_rx_a2 prx_power_replay/dut/u_rx_b2" \
    POWER_OUT=$out $openroad_run checks/prx_power.tcl > "$out/power_rx.log" 2>&1 &
rx_job=$!
POWER_LEVEL=prx_top POWER_DESIGN=$top_odb POWER_SPEF=$top_spef POWER_SDC=constraints/prx_top.sdc POWER_VCDS=$vcds \
    POWER_SCOPES="prx_power_replay/dut" \
    POWER_OUT=$out $openroad_run checks/prx_power.tcl > "$out/power_top.log" 2>&1 &
top_job=$!
wait $rx_job || fail "the partition power run failed, see $out/power_rx.log"
wait $top_job || fail "the top power run failed, see $out/power_top.log"
rm -f "$out"/*.vcd
echo "run time $(( (SECONDS - start_seconds) / 60 )) min $(( (SECONDS - start_seconds) % 60 )) s"

cat "$out/power_rx.log" "$out/power_top.log" | grep -E '^(POWER|GROUP|PARASITICS) ' > "$out/power.txt"
cat "$out/power_rx.log" "$out/power_top.log" | grep '^DETAIL ' > "$out/power_detail.txt"
python3 checks/power_summary.py "$out/power.txt" "$limit_pct" "$annotated_min_pct"
