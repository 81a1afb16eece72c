#!/bin/sh
# Usage: tests/views/run.sh, with VIEWS, FINAL and optionally SIGNOFF_REPORT and OUT in the environment.
cd "$(dirname "$0")/../.."
export FINAL=${FINAL:-build/flow/results/ihp-sg13g2/fbc/eco}
export VIEWS=${VIEWS:-build/views}
out=${OUT:-build/check_views}
python=${PYTHON:-python3}
mkdir -p "$out"
failed=""

check() {
  name=$1
  shift
  began=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  status=$?
  grep -v '^\[INFO' "$out/$name.log"
  echo "note: $name took $(( $(date +%s) - began )) s"
  if [ $status -ne 0 ] || ! tail -n 1 "$out/$name.log" | grep -q "PASS$"; then
    failed="$failed $name"
  fi
}

# ABSTRACT, NETLIST WITH PARASITICS AND CONSTRAINTS, TIMING MODELS
check lef openroad -exit -no_splash -threads 1 tests/views/lef.tcl
check antenna openroad -exit -no_splash -threads 1 -python tests/views/antenna.py
OUT=$out/timing check timing $python tests/views/timing.py
OUT=$out/liberty check liberty $python tests/views/liberty.py

if [ -n "$failed" ]; then
  echo "CHECK_VIEWS FAIL:$failed"
  exit 1
fi
echo "CHECK_VIEWS PASS"
