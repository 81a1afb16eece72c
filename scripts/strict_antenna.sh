#!/bin/sh
# Usage: scripts/strict_antenna.sh GDS OUT
# The kit's antenna deck counts a gate as protected by any diode on its net, also one that only a
# higher metal joins. This copy, made at run time, drops that protection, so that each gate is held
# to the cumulative ratio of every metal up to the one checked. A ratio up to 220 against the limit of
# 200 may stand; above it the gate needs a diode.
set -eu
[ -f "$1" ] || { echo "STRICT_ANTENNA FAIL: no $1"; exit 1; }
# The deck resolves relative paths from the GDS's folder.
gds=$(realpath "$1")
mkdir -p "$2"
out=$(cd "$2" && pwd)
command -v klayout > /dev/null || { echo "STRICT_ANTENNA FAIL: klayout is not installed"; exit 1; }
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "STRICT_ANTENNA FAIL: no $decks/antenna.drc"; exit 1; }
rm -f "$out/antenna.lyrdb" "$out/strict.drc"

# STRICT DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
if cmp -s "$decks/antenna.drc" "$out/strict.drc"; then
  echo "STRICT_ANTENNA FAIL: the kit's deck no longer matches the edits"
  exit 1
fi

# RUN
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=fbc -rd report="$out/antenna.lyrdb" > "$out/run.log" 2>&1 ||
  { echo "STRICT_ANTENNA FAIL: klayout stopped, see $out/run.log"; exit 1; }
python3 "$(dirname "$0")/strict_antenna.py" "$out/antenna.lyrdb"
