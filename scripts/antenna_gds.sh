#!/bin/bash
# usage: antenna_gds.sh GDS OUTDIR
# Cumulative antenna ratios on the GDS, macros included, with the kit's antenna
# deck changed so that a diode or driver protects a gate only from the metal
# through which it joins the gate's net. The kit's deck lets a diode that only
# a higher metal joins protect the lower ones, and check_antennas reads an
# SRAM's LEF, which holds neither its own wiring nor its gates.
set -euo pipefail
gds=$(realpath -m "$1")
out=$(realpath -m "$2")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

if [ ! -f "$gds" ]; then
  echo "FAIL  no GDS at $gds"
  exit 1
fi

# STRICT DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "FAIL  the kit's antenna deck no longer takes the edit: $edit"
    exit 1
  fi
done

# RUN
start=$(date +%s)
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=rana_tnr -rd report="$out/antenna.lyrdb" \
     -rd threads="${THREADS:-4}" > "$out/antenna.log" 2>&1; then
  echo "FAIL  klayout stopped (log $out/antenna.log)"
  tail -5 "$out/antenna.log"
  exit 1
fi
if [ ! -f "$out/antenna.lyrdb" ]; then
  echo "FAIL  klayout wrote no report (log $out/antenna.log)"
  grep -m 3 ERROR "$out/antenna.log" || true
  exit 1
fi
echo "ANTENNA $gds checked in $(( $(date +%s) - start )) s"

# MARKERS
python3 - "$out/antenna.lyrdb" <<'EOF'
import sys
import xml.etree.ElementTree as ElementTree

path = sys.argv[1]
root = ElementTree.parse(path).getroot()
categories = [c.findtext('name') for c in root.iter('category')]
if not any(name and name.startswith('Ant.b_') for name in categories):
    print(f'FAIL  {path} holds no cumulative antenna rule')
    sys.exit(1)

count = {}
markers = []
for item in root.find('items').iter('item'):
    category = item.findtext('category').strip("'")
    count[category] = count.get(category, 0) + 1
    values = [v.text for v in item.find('values').iter('value')]
    markers.append((category, values))

print(f'ANTENNA {len(categories)} rules, {len(markers)} markers')
for category, values in markers:
    print(f'MARKER {category} {" ".join(values)}')
if markers:
    print('FAIL  ' + ', '.join(f'{count[c]} on {c}' for c in sorted(count)))
    sys.exit(1)
print('PASS  no antenna marker')
EOF
