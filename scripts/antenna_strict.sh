#!/bin/bash
# Stricter antenna check of a GDS

set -euo pipefail
gds=$(realpath "$1")
top=$2
work=$(realpath -m "$3")
deck=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$work"

# Derive the stricter deck from the kit's antenna deck
# The kit's deck lets any diode on the net count, even one that only a higher metal reaches. This copy weighs
# each metal's ratio only where no diode of over 0.16 um2 sits on the net's part below it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$work/strict.drc"
for pattern in "area(d) > 0.16 ? 0 : area" '"d" => diode' "script_dir = '$deck'"; do
    grep -qF "$pattern" "$work/strict.drc" || { echo "antenna_strict: FAIL, the kit's deck has changed ($pattern)"; exit 1; }
done

# Run the deck and count the markers
# The deck resolves relative paths against its own folder, so every path given to it is absolute.
echo "antenna_strict: running on $gds"
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    > "$work/klayout.log" 2>&1 || { tail -20 "$work/klayout.log"; echo "antenna_strict: FAIL, the deck did not finish"; exit 1; }
[ -f "$work/antenna.lyrdb" ] || { echo "antenna_strict: FAIL, no report"; exit 1; }
python3 - "$work/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
counts = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    counts[category] = counts.get(category, 0) + 1
for category, count in sorted(counts.items()):
    print(f"antenna_strict: {category}: {count} markers")
total = sum(counts.values())
print(f"antenna_strict: {'PASS' if total == 0 else 'FAIL'}, {total} markers")
sys.exit(1 if total else 0)
PY
