#!/bin/bash
# Usage: scripts/check_clock_tree.sh, from the checkout, with DB and OUT optionally in the environment.
set -u
cd "$(dirname "$0")/.."

export DB=${DB:-build/flow/results/ihp-sg13g2/fbc/eco/6_final.odb}
export OUT=${OUT:-build/clock_check/run}
corners="slow fast typ"
modes="func shift"
rm -rf "$OUT"
mkdir -p "$OUT"

# ONE SESSION PER CORNER AND MODE
# The SDC cannot be read twice in one session, so each mode gets its own. The func session
# extracts the corner's parasitics and the shift session reads them back. The three corners run
# side by side on one thread each, which keeps the whole check within four threads.
run_corner() {
  local corner=$1
  local began=$SECONDS
  CORNER=$corner MODE=func NUM_CORES=1 SPEF= openroad -exit -no_splash scripts/check_clock_tree.tcl \
    > "$OUT/$corner-func.log" 2>&1
  local status=$?
  echo $status > "$OUT/$corner-func.status"
  echo "note: $corner/func took $((SECONDS - began)) s" >> "$OUT/$corner-func.log"
  began=$SECONDS
  local spef=
  if [ $status -le 1 ] && [ -s "$OUT/$corner.spef" ]; then
    spef=$OUT/$corner.spef
  fi
  CORNER=$corner MODE=shift NUM_CORES=1 SPEF=$spef openroad -exit -no_splash scripts/check_clock_tree.tcl \
    > "$OUT/$corner-shift.log" 2>&1
  echo $? > "$OUT/$corner-shift.status"
  echo "note: $corner/shift took $((SECONDS - began)) s" >> "$OUT/$corner-shift.log"
}

for corner in $corners; do
  run_corner $corner &
done
wait

# ITEMS
misses=0
broken=0
for corner in $corners; do
  for mode in $modes; do
    log=$OUT/$corner-$mode.log
    status=$(cat "$OUT/$corner-$mode.status" 2>/dev/null || echo none)
    grep -E "^note: |^$corner/$mode/" "$log"
    if [ "$status" = 0 ] && grep -q "^CLOCK_TREE PASS $corner/$mode\$" "$log"; then
      continue
    elif [ "$status" = 1 ] && grep -q "^CLOCK_TREE FAIL $corner/$mode (" "$log"; then
      misses=$((misses + 1))
    else
      echo "$corner/$mode could not be measured (exit $status): $(grep -E 'CLOCK_TREE FAIL|Error' "$log" | tail -1)"
      broken=$((broken + 1))
    fi
  done
done

# WORST FIGURES
cat "$OUT"/*.log | awk '
  $1 ~ /^(slow|fast|typ)\/(func|shift)\// && $3 != "-" {
    name = $1
    sub(/.*\//, "", name)
    if (!(name in worst) || $2 + 0 > worst[name] + 0) {
      worst[name] = $2
      line[name] = $0
    }
  }
  END {
    for (name in line) {
      print "worst " line[name]
    }
  }' | sort

if [ $broken -gt 0 ]; then
  echo "CLOCK_TREE FAIL ($broken corner and mode sessions could not be measured, logs in $OUT)"
  exit 2
fi
if [ $misses -gt 0 ]; then
  echo "CLOCK_TREE FAIL ($misses corner and mode sessions miss)"
  exit 1
fi
echo "CLOCK_TREE PASS"
