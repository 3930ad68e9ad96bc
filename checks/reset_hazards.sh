#!/bin/bash
set -uo pipefail

harness=$1
out=$2
run_seconds=${RESET_HAZARDS_RUN_SECONDS:-120}
mkdir -p "$out"

if [[ ! -x $harness ]]; then
    echo "RESET HAZARDS FAIL: harness $harness was not built"
    exit 1
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || {
    echo "RESET HAZARDS FAIL: cannot read the clock period from design.json"
    exit 1
}

# RUNS
# Each run must finish with the bench's own verdict and the monitor's counts,
# and the monitor must have seen rst_n fall and the nets of its run change.
status=0
printf '%-14s %8s %8s %10s %14s %8s  %s\n' run seconds resets "front end" "macro enables" hazards verdict

for test in reset_ack reset_writes; do
    log=$out/$test.log
    start=$SECONDS
    timeout "$run_seconds" "$harness" +test=$test +period_ns="$period" > "$log" 2>&1
    code=$?
    seconds=$((SECONDS - start))

    falls=
    frontend=
    macro=
    hazards=
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    read -r falls frontend macro hazards < <(awk '/^RESET HAZARDS rst_n falls/ { print $5, $9, $13, $15 }' "$log")
    printf '%-14s %8d %8s %10s %14s %8s  %s\n' "$test" "$seconds" "${falls:--}" "${frontend:--}" "${macro:--}" \
        "${hazards:--}" "${verdict:-none}"

    if grep -q '^HAZARD' "$log"; then
        grep '^HAZARD' "$log" | head -10
        echo "RESET HAZARDS FAIL: +test=$test moved a clocked net between clock edges, see $log"
        status=1
        continue
    fi
    if [[ $code -ne 0 || -z ${hazards:-} ]]; then
        echo "RESET HAZARDS FAIL: +test=$test did not finish (exit $code), see $log"
        status=1
        continue
    fi
    if [[ $verdict != "BENCH PASS" ]]; then
        grep '^ERROR' "$log" | head -5
        echo "RESET HAZARDS FAIL: +test=$test failed its own checks, see $log"
        status=1
    fi
    if ((hazards > 0)); then
        echo "RESET HAZARDS FAIL: +test=$test counted $hazards hazards, see $log"
        status=1
    fi

    case $test in
        reset_ack) watched=$frontend ;;
        *) watched=$macro ;;
    esac
    if ((falls == 0 || watched == 0)); then
        echo "RESET HAZARDS FAIL: +test=$test gave the monitor $falls rst_n falls and $watched changes to judge"
        status=1
    fi
done

if ((status == 0)); then
    echo "RESET HAZARDS PASS"
else
    echo "RESET HAZARDS FAIL"
fi
exit $status
