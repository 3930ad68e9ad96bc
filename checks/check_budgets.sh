#!/bin/bash
set -uo pipefail

# BUDGET_SCALE scales every maximum delay of the budgets, and BUDGET_JOBS sets how many sessions run at once.
# Each session also writes the worst setup path of each missed group to CORNER_MODE_paths.txt.
out=$1
mkdir -p "$out"
export TOP_SIGNOFF=${TOP_SIGNOFF:-build/signoff/prx_top}
export RX_SIGNOFF=${RX_SIGNOFF:-build/signoff/prx_rx}
export HANDOFF_DIR=${HANDOFF_DIR:-build/handoff}
export SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
export BUDGET_SCALE=${BUDGET_SCALE:-1}
parallel=${BUDGET_JOBS:-2}

if ! command -v sta > /dev/null; then
    echo "BUDGETS FAIL: sta is not installed"
    exit 1
fi

# SESSIONS
for corner in slow fast; do
    for mode in func shift; do
        while (( $(jobs -rp | wc -l) >= parallel )); do
            wait -n
        done
        rm -f "$out/${corner}_$mode.txt" "$out/${corner}_${mode}_paths.txt"
        BUDGET_CORNER=$corner BUDGET_MODE=$mode BUDGET_REPORT=$out/${corner}_$mode.txt \
            BUDGET_PATHS=$out/${corner}_${mode}_paths.txt \
            sta -no_init -exit checks/partition_budgets.tcl > "$out/${corner}_$mode.log" 2>&1 &
    done
done
wait

# RESULTS
status=0
for corner in slow fast; do
    for mode in func shift; do
        report=$out/${corner}_$mode.txt
        if [[ ! -f $report ]] || ! tail -1 "$report" | grep -qx 'PASS\|FAIL'; then
            echo "BUDGETS FAIL: $corner $mode did not finish"
            tail -5 "$out/${corner}_$mode.log"
            status=1
        elif [[ $(tail -1 "$report") != PASS ]]; then
            status=1
        fi
    done
done

# TABLE
# Each cell is the top's share against the budget of the pin nearest its limit: at most the maximum delay on
# the setup side, at least the minimum delay on the hold side.
if [[ $BUDGET_SCALE != 1 ]]; then
    echo "maximum delays scaled by $BUDGET_SCALE"
fi
reports=()
for file in "$out"/slow_func.txt "$out"/fast_func.txt "$out"/slow_shift.txt "$out"/fast_shift.txt; do
    if [[ -f $file ]]; then
        reports+=("$file")
        sed -n "s/^clk mean arrival/$(basename "$file" .txt) clk mean arrival/p" "$file"
    fi
done
(( ${#reports[@]} )) && awk '
    $1 ~ /^(func|shift)$/ {
        key = $1 SUBSEP $3 SUBSEP $4
        if (!($3 in placement_seen)) {
            placement_seen[$3] = 1
            placement_order[++placements] = $3
        }
        if (!($4 in group_seen)) {
            group_seen[$4] = 1
            group_order[++groups] = $4
        }
        if ($5 == "-") {
            setup[key, $2] = "-"
            hold[key, $2] = "-"
            note[key] = "not timed: " $12
        } else {
            setup[key, $2] = sprintf("%.3f / %.3f", $6, $7)
            hold[key, $2] = sprintf("%.3f / %.3f", $9, $10)
            if ($6 > $7) miss[key] = miss[key] " setup " $2
            if ($9 < $10) miss[key] = miss[key] " hold " $2
        }
        if ($11 == "MISS" && miss[key] == "") miss[key] = " untimed pin " $12
    }
    END {
        rule = "========== ========== =============== =============== =============== =============== ======================"
        for (mode_index = 1; mode_index <= 2; mode_index++) {
            mode = mode_index == 1 ? "func" : "shift"
            printf "\nmode %s, ns from the placement'"'"'s mean clock arrival (share / budget)\n\n", mode
            print rule
            printf "%-10s %-10s %-15s %-15s %-15s %-15s %s\n", "group", "placement", "setup slow", "setup fast", \
                "hold slow", "hold fast", "result"
            print rule
            for (group = 1; group <= groups; group++) {
                for (placement = 1; placement <= placements; placement++) {
                    key = mode SUBSEP placement_order[placement] SUBSEP group_order[group]
                    if (!((key, "slow") in setup) && !((key, "fast") in setup)) continue
                    result = miss[key] != "" ? "MISS" miss[key] : (key in note ? note[key] : "met")
                    printf "%-10s %-10s %-15s %-15s %-15s %-15s %s\n", group_order[group], placement_order[placement], \
                        setup[key, "slow"], setup[key, "fast"], hold[key, "slow"], hold[key, "fast"], result
                }
            }
            print rule
        }
    }' "${reports[@]}"

if (( status )); then
    echo "BUDGETS FAIL"
else
    echo "BUDGETS PASS"
fi
exit $status
