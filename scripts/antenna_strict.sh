#!/usr/bin/env bash
# The strict antenna check on a GDS: the kit's antenna deck, copied at run time into the
# work folder with two changes, so that a diode or driver protects a gate only from the
# metal layer that joins it to the gate on, and a net counts every layer below that. The
# kit's deck counts a driver that only a higher metal joins, and it passes most of the
# faults at the SRAMs' edges. The macros' own metal and gates are in the GDS, which
# check_antennas does not read. scripts/antenna_strict.py judges the report.
#
# Usage: antenna_strict.sh GDS TOPCELL WORK
set -u
if [ $# -ne 3 ]; then
  echo "FAIL antenna_strict: usage: antenna_strict.sh GDS TOPCELL WORK"
  exit 1
fi
gds=$1
top=$2
work=$3
threads=${THREADS:-4}
fail() {
  echo "FAIL antenna_strict: $*"
  exit 1
}
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks"
[ -f "$gds" ] || fail "no GDS at '$gds'"
command -v klayout >/dev/null || fail "no klayout"
mkdir -p "$work"
# the deck reads a relative report path from the GDS's folder, so both paths are made absolute
gds=$(realpath "$gds")
work=$(realpath "$work")
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "cannot write $deck"
# each change must have been made once, or the copy is not the strict deck
grep -q "put('has_diode', 0)" "$deck" || fail "the diode flag was not cleared in $deck"
grep -q '{ "d" => diode, var => ' "$deck" || fail "the diode was not added to the layer ratios in $deck"
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" || fail "the layer ratios were not changed in $deck"
grep -q "^script_dir = '$decks'" "$deck" || fail "the rule values' folder was not set in $deck"
rm -f "$work/antenna.lyrdb"
timeout 3h klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
  -rd threads="$threads" > "$work/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout ended with status $status, see $work/antenna.log"
grep -q 'Executing rule Ant.i' "$work/antenna.log" || fail "the deck did not reach its last rule, see $work/antenna.log"
python3 "$(dirname "$0")/antenna_strict.py" "$work/antenna.lyrdb" | tee "$work/antenna.txt"
exit "${PIPESTATUS[0]}"
