#!/bin/sh
# Antenna check of the final GDS with a stricter reading of the kit's antenna deck: a net counts as
# protected only by a diode of its own of more than 0.16 um2, not by a driver that only a higher
# metal joins. The stricter deck is written at run time from the kit's own, into the output folder.
# Usage: scripts/antenna_strict.sh GDS [OUTPUT_FOLDER]
gds=$(realpath -m "$1")
out=$(realpath -m "${2:-build/own/antenna_strict}")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ -z "$gds" ] || [ ! -f "$gds" ]; then
    echo "FAIL inputs: no GDS '$gds'"
    exit 1
fi
if [ ! -f "$decks/antenna.drc" ]; then
    echo "FAIL inputs: no antenna deck in $decks"
    exit 1
fi
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"
# Each of the three edits must have taken, or the deck is the kit's own
for pattern in "has_diode', 0)" '"d" => diode' "area(d) > 0.16 ? 0 : area"; do
    if ! grep -qF "$pattern" "$out/antenna_strict.drc"; then
        echo "FAIL deck: the stricter reading did not apply ($pattern)"
        exit 1
    fi
done
if ! klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell=drfm -rd report="$out/antenna.lyrdb" \
        > "$out/antenna.log" 2>&1; then
    tail -n 5 "$out/antenna.log"
    echo "FAIL run: klayout stopped, log in $out/antenna.log"
    exit 1
fi
python3 - "$out/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ET
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL report: {error}")
    sys.exit(1)
rules = [c.findtext("name") for c in root.iter("category")]
if not rules:
    print("FAIL report: no rule in the report")
    sys.exit(1)
counts = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1
total = sum(counts.values())
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
print(f"{'PASS' if total == 0 else 'FAIL'} antenna (strict reading): {total} markers over {len(rules)} rules")
sys.exit(1 if total else 0)
EOF
