#!/bin/sh
# Usage: scripts/write_views.sh, with FINAL (folder of the signed 6_final.odb) and VIEWS in the environment.
set -eu
cd "$(dirname "$0")/.."
export FINAL=${FINAL:-build/flow/results/ihp-sg13g2/fbc/eco}
export VIEWS=${VIEWS:-build/views}
[ -f "$FINAL/6_final.odb" ] || { echo "write_views: no $FINAL/6_final.odb"; exit 1; }
case "$VIEWS" in
  build/?*) ;;
  *) echo "write_views: VIEWS must be a folder under build/"; exit 1 ;;
esac
rm -rf "$VIEWS"
mkdir -p "$VIEWS/logs"

# Each session runs on one thread, at most three at a time.
session() {
  name=$1
  shift
  if env "$@" openroad -exit -no_splash -threads 1 scripts/write_views.tcl > "$VIEWS/logs/$name.log" 2>&1; then
    echo "write_views: $name done"
  else
    echo "write_views: $name failed, see $VIEWS/logs/$name.log"
    return 1
  fi
}

# PARASITICS AND LAYOUT VIEWS
status=0
session layout_slow STEP=layout CORNER=slow & slow_job=$!
session layout_typ STEP=layout CORNER=typ & typ_job=$!
session layout_fast STEP=layout CORNER=fast & fast_job=$!
wait $slow_job || status=1
wait $typ_job || status=1
wait $fast_job || status=1
[ $status -eq 0 ] || exit 1

# ANTENNA AREAS ON THE PINS
openroad -exit -no_splash -python scripts/lef_antenna.py "$FINAL/6_final.odb" "$VIEWS/fbc.lef" > "$VIEWS/logs/antenna.log" 2>&1 ||
  { echo "write_views: antenna areas failed, see $VIEWS/logs/antenna.log"; exit 1; }

# CONSTRAINTS
session constraints_func STEP=constraints MODE=func & func_job=$!
session constraints_shift STEP=constraints MODE=shift & shift_job=$!
wait $func_job || status=1
wait $shift_job || status=1
[ $status -eq 0 ] || exit 1

# TIMING MODELS
# One corner a session, because with several loaded the fast model takes the slow clock-to-output
# delays.
session model_slow STEP=model CORNER=slow & slow_job=$!
session model_typ STEP=model CORNER=typ & typ_job=$!
session model_fast STEP=model CORNER=fast & fast_job=$!
wait $slow_job || status=1
wait $typ_job || status=1
wait $fast_job || status=1
exit $status
