#!/bin/bash
# Antenna ratios of a GDS by a copy of the kit's antenna deck in which a diode or a driver counts only
# from the metal that joins it. Usage: scripts/antenna_strict.sh GDS TOPCELL FOLDER [ODB]
set -u

cd "$(dirname "$0")/.."
gds=$1
top=$2
work=$(readlink -m "$3")
database=${4:-}
mkdir -p "$work"
rm -f "$work/strict.drc" "$work/antenna.lyrdb" "$work/antennas.txt"

fail() {
  echo "antenna_strict: FAIL, $1"
  exit 1
}
[ -s "$gds" ] || fail "no GDS $gds"
[ -z "$database" ] || [ -s "$database" ] || fail "no database $database"
decks=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
command -v klayout > /dev/null || fail "klayout is not installed"

# Strict copy
# The kit's deck lets a diode anywhere on a gate's net raise the limit to Ant.e's 20,000, and drivers
# count as diodes. Here each layer's ratio is zero only where a diode of over 0.16 um2 is joined at
# that layer, and the Ant.b limit of 200 holds everywhere else.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var}) / area' \
    "script_dir = '$decks'"; do
  grep -qF "$pattern" "$work/strict.drc" || fail "the kit's deck has changed: '$pattern' was not made"
done

# Deck and report
timeout 3h klayout -b -r "$work/strict.drc" -rd input="$(readlink -m "$gds")" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd threads="${NUM_CORES:-8}" > "$work/klayout.log" 2>&1
status=$?
[ "$status" -eq 0 ] || { tail -n 20 "$work/klayout.log"; fail "klayout exited with $status"; }
grep -q "Ant.b_Metal1" "$work/antenna.lyrdb" || fail "the report names no Ant.b_Metal1 rule"
if [ -n "$database" ]; then
  openroad -python -no_init scripts/antenna_report.py --report "$work/antenna.lyrdb" --odb "$database" \
    --out "$work/antennas.txt"
else
  python3 scripts/antenna_report.py --report "$work/antenna.lyrdb" --out "$work/antennas.txt"
fi
