#!/bin/sh
# Stricter antenna check of one GDS

set -eu

gds=$1
top=$2
out=$3
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "strict-antenna: FAIL, no antenna deck under $deck_dir"; exit 1; }
[ -f "$gds" ] || { echo "strict-antenna: FAIL, no GDS $gds"; exit 1; }
mkdir -p "$out"

# Copy the deck with diodes counted only where they join the net
# The kit's deck takes a gate as protected by any diode on its net, even one that only a higher metal
# joins. The copy stays in the output folder, and the kit's file is not changed.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# The edit must have taken at all three places, or the copy is the kit's deck
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(' "script_dir = '$deck_dir'"; do
    grep -qF "$pattern" "$out/strict.drc" || { echo "strict-antenna: FAIL, the deck edit did not take ($pattern)"; exit 1; }
done

# Run it and list the markers
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1 \
    || { echo "strict-antenna: FAIL, the deck stopped, see $out/klayout.log"; exit 1; }
[ -f "$out/antenna.lyrdb" ] || { echo "strict-antenna: FAIL, no report"; exit 1; }
${PYTHON_EXE:-python3} scripts/antenna_summary.py "$out/antenna.lyrdb" > "$out/summary.txt"
cat "$out/summary.txt"
