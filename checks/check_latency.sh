#!/bin/bash
set -uo pipefail

harness=$1
out=$2
shift 2
run_seconds=${LATENCY_RUN_SECONDS:-120}
mkdir -p "$out"

if [[ ! -x $harness ]]; then
    echo "LATENCY FAIL: harness $harness was not built"
    exit 1
fi

# RUNS
# Every run of the bench, as listed in design.json, or the runs given after
# the output folder, with the first clock's period.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || {
    echo "LATENCY FAIL: cannot read the clock period from design.json"
    exit 1
}
if [[ $# -gt 0 ]]; then
    runs=("$@")
else
    mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi
if [[ ${#runs[@]} -eq 0 ]]; then
    echo "LATENCY FAIL: design.json lists no bench runs"
    exit 1
fi

# Add reset_writes to the full list, although sign-off does not run it,
# because it is the only run that asserts rst_n while every bank write stage
# is full.
if [[ $# -eq 0 ]]; then
    runs+=("+test=reset_writes")
fi

status=0
accumulate_max=-1
accumulate_total=0
read_max=-1
read_total=0
wake_total=0
gate_total=0
nco_total=0
printf '%-28s %10s %6s %10s %6s %8s %8s %8s\n' run updates max reads max rx_wake gate nco

for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$out/$name.log
    # shellcheck disable=SC2086
    timeout "$run_seconds" "$harness" $run +period_ns="$period" > "$log" 2>&1
    code=$?

    accumulate=$(awk '/^LATENCY accumulate/ { print $4, $6 }' "$log")
    reads=$(awk '/^LATENCY read/ { print $4, $6 }' "$log")
    strobes=$(awk '/^LATENCY strobes/ { print $4, $6, $8 }' "$log")
    if [[ $code -ne 0 || -z $accumulate || -z $reads || -z $strobes ]]; then
        echo "LATENCY FAIL: run '$run' did not finish (exit $code), see $log"
        status=1
        continue
    fi
    if ! grep -q '^BENCH PASS' "$log"; then
        echo "LATENCY FAIL: run '$run' failed its own checks, see $log"
        status=1
    fi
    if ! grep -q '^LATENCY PASS' "$log"; then
        grep '^LATENCY ERROR' "$log" | head -5
        echo "LATENCY FAIL: run '$run' broke a latency, see $log"
        status=1
    fi

    read -r count max <<< "$accumulate"
    read -r read_count read_run_max <<< "$reads"
    read -r wakes gates ncos <<< "$strobes"
    printf '%-28s %10d %6s %10d %6s %8d %8d %8d\n' "$run" "$count" "$max" "$read_count" "$read_run_max" "$wakes" "$gates" "$ncos"
    accumulate_total=$((accumulate_total + count))
    read_total=$((read_total + read_count))
    wake_total=$((wake_total + wakes))
    gate_total=$((gate_total + gates))
    nco_total=$((nco_total + ncos))
    ((max > accumulate_max)) && accumulate_max=$max
    ((read_run_max > read_max)) && read_max=$read_run_max

    if [[ $run == "+test=workload" ]] && ((count == 0 || read_count == 0 || wakes == 0 || gates == 0)); then
        echo "LATENCY FAIL: the workload run saw $count updates, $read_count engine reads and $gates gate strobes"
        status=1
    fi
done

# SUMMARY
echo "accumulate latency: $accumulate_total updates, maximum $accumulate_max cycles (limit 6)"
echo "engine read latency: $read_total reads, maximum $read_max cycles (limit 7)"
echo "strobes at all four partitions in one cycle: $wake_total rx_wake, $gate_total gate_start, $nco_total nco_reset"
if ((wake_total == 0 || gate_total == 0 || nco_total == 0)); then
    echo "LATENCY FAIL: a strobe was never seen"
    status=1
fi
if ((accumulate_total == 0 || read_total == 0)); then
    echo "LATENCY FAIL: no update or no engine read was seen"
    status=1
fi
if ((accumulate_max > 6 || read_max > 7)); then
    echo "LATENCY FAIL: a latency is over its limit"
    status=1
fi
if ((status == 0)); then
    echo "LATENCY PASS"
fi
exit $status
