#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

fail() {
  echo "ECO_TEST FAIL: $*"
  exit 1
}

# ROUTED must hold the wires as the router wrote them. A database that went through extraction in
# the session that wrote it has them in a form that the router cannot read back (DRT-1010).
out=${OUT:-build/eco_test}
routed=${ROUTED:-build/flow/results/ihp-sg13g2/fbc/eco/5_route.odb}
script=${ECO_SCRIPT:-flow/eco.tcl}
work=$out/work
results=$work/results/ihp-sg13g2/fbc/eco
reports=$work/reports/ihp-sg13g2/fbc/eco
log=$work/logs/ihp-sg13g2/fbc/eco/5_4_eco.log
[ -f "$routed" ] || fail "no routed database $routed"
[ -f "$script" ] || fail "no ECO script $script"
command -v openroad > /dev/null || fail "no openroad"

# ROUTED COPY
rm -rf $work
mkdir -p $results
cp "$routed" $results/5_0_routed.odb

# ECO STAGE WITH ONE RESIZED BUFFER
start=$(date +%s)
ECO_EDIT_TCL=tests/eco/resize_buffer.tcl timeout 3h \
  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/$work FLOW_VARIANT=eco \
  NUM_CORES=${NUM_CORES:-4} run RUN_SCRIPT=$script RUN_LOG_NAME_STEM=5_4_eco > $out/make.log 2>&1 \
  || fail "make run stopped (see $out/make.log)"
seconds=$(( $(date +%s) - start ))
[ -f $results/5_route.odb ] || fail "the stage wrote no database (see $log)"
[ -f $reports/eco_edit.txt ] || fail "the edit left no record (see $log)"
echo "stage: $seconds s"
grep "FLW-09" $log || true

# ROUTER VIOLATIONS
# Pass only when the router ran and ended clean.
grep -q "DRT-0198" $log || fail "the router did not finish (see $log)"
[ -f $reports/5_route_drc.rpt ] || fail "no router report $reports/5_route_drc.rpt"
violations=$(grep -c "violation type" $reports/5_route_drc.rpt || true)
echo "router violations: $violations"
[ "$violations" -eq 0 ] || fail "$violations router violations (see $reports/5_route_drc.rpt)"

# WIRES
for stage in before after; do
  database=$routed
  [ $stage = after ] && database=$results/5_route.odb
  echo "read_db $database
write_def $out/$stage.def" > $out/write_$stage.tcl
  timeout 900 openroad -exit -no_splash $out/write_$stage.tcl > $out/write_$stage.log 2>&1 \
    || fail "openroad could not write $out/$stage.def"
done
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
python3 tests/eco/compare_wires.py $out/before.def $out/after.def --lef $lef --edited $reports/eco_edit.txt \
  > $out/wires.log || true
grep -v "^  rerouted" $out/wires.log || true
grep -q "^WIRES PASS" $out/wires.log || fail "wires of unedited nets changed (see $out/wires.log)"
echo "ECO_TEST PASS"
