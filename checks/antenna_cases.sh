#!/bin/bash
# Usage: antenna_cases.sh OUT_DIR
set -uo pipefail
out=$1
checks=$(dirname "$0")
rm -rf "$out"
mkdir -p "$out"
klayout -b -r "$checks/antenna_cases.py" -rd out="$out/cases" > "$out/cases.log" 2>&1 \
    || { cat "$out/cases.log"; echo "ANTENNA CASES FAIL: no layouts"; exit 1; }

# EXPECTED VERDICTS
# The diode joined only through Metal3 passes the kit's deck and must fail here.
status=0
for case in floating:1 diode_metal2:0 diode_metal3:1; do
    name=${case%:*}
    expected=${case#*:}
    "$checks/antenna_strict.sh" "$out/cases/$name.gds" "$name" "$out/$name" 1 > "$out/$name.txt" 2>&1
    result=$?
    verdict=$(grep -E "^ANTENNA (PASS|FAIL)" "$out/$name.txt" | tail -1)
    echo "$name: $verdict"
    if [ -z "$verdict" ] || [ $((result != 0)) != "$expected" ] || { [ "$expected" = 1 ] && ! grep -q "Ant.b_Metal2" "$out/$name.txt"; }; then
        echo "ANTENNA CASES FAIL: $name gave exit $result, expected $([ "$expected" = 1 ] && echo a failure on Metal2 || echo a pass)"
        status=1
    fi
done
[ $status = 0 ] && echo "ANTENNA CASES PASS"
exit $status
