#!/bin/bash
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
set -euo pipefail
gds=$(realpath "$1")
topcell=$2
out=$3
threads=${4:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/antenna.log" "$out/antenna.txt"

# STRICT DECK
# The kit's antenna.drc credits a diode or driver to every layer once any metal joins it. This copy
# credits it only from the layer that joins it, and runs Ant.b on every gate.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in '"d" => diode, var =>' "put('has_diode', 0)" "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$out/strict.drc" || { echo "ANTENNA FAIL: the kit's antenna.drc no longer takes the edit $edit"; exit 1; }
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/antenna.log" 2>&1 || { tail -20 "$out/antenna.log"; echo "ANTENNA FAIL: klayout stopped"; exit 1; }
grep -q "Executing rule Ant.i" "$out/antenna.log" || { echo "ANTENNA FAIL: the deck did not reach its last rule"; exit 1; }
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" | tee "$out/antenna.txt"
