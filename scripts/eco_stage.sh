#!/bin/sh
# Repairs the routed database in place of the flow's last fix-ups and finishes it as the variant
# eco. The stage is kept while the routed database and the ECO scripts hash as at its last run.
set -eu

work=${WORK_HOME:-build/flow}
base=$work/results/ihp-sg13g2/fbc/base
eco=$work/results/ihp-sg13g2/fbc/eco
stamp=$work/stamps/eco
orfs="make -j1 -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=$PWD/$work FLOW_VARIANT=eco"

[ -f "$base/5_route.odb" ] || { echo "eco: no routed database $base/5_route.odb"; exit 1; }
fill="scripts/metal_fill.py flow/metal_fill.json scripts/fill_timing.py scripts/fill_timing.tcl"
now=$(cat "$base/5_route.odb" flow/eco.tcl flow/global_route.tcl flow/backend.mk $fill | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$now" ] && [ -f "$eco/6_final.gds" ]; then
  echo "eco: unchanged inputs, results kept"
  exit 0
fi

# ROUTED COPY
rm -rf "$eco" "$work/logs/ihp-sg13g2/fbc/eco" "$work/reports/ihp-sg13g2/fbc/eco" "$work/objects/ihp-sg13g2/fbc/eco"
mkdir -p "$eco"
cp "$base/5_route.odb" "$eco/5_0_routed.odb"
cp -r "$work/objects/ihp-sg13g2/fbc/base" "$work/objects/ihp-sg13g2/fbc/eco"

# FILL OF THE BASE
# The metal fill that the base GDS takes is read back as grounded shapes into the stage's extraction,
# so that setup is repaired with the fill's capacitance.
reports=$work/reports/ihp-sg13g2/fbc/eco
mkdir -p "$reports"
"$PYTHON_EXE" scripts/metal_fill.py --rules flow/metal_fill.json --in "$base/6_final.gds" --out "$eco/5_0_fill.gds" \
  --report "$reports/metal_fill_base.txt" --threads "$NUM_CORES" || { echo "eco: the base's fill failed"; exit 1; }
"$PYTHON_EXE" scripts/fill_timing.py boxes "$eco/5_0_fill.gds" "$eco/5_0_fill.tsv" || { echo "eco: no fill boxes"; exit 1; }
export ECO_FILL_BOXES=$PWD/$eco/5_0_fill.tsv

# REPAIR AND REROUTE
# ORFS pipes the run through tee, so success is judged by the database it writes.
$orfs run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
[ -f "$eco/5_route.odb" ] && [ -f "$eco/5_route.sdc" ] || { echo "eco: the repair wrote no database"; exit 1; }
timing=$work/reports/ihp-sg13g2/fbc/eco/eco_timing.txt
[ -f "$timing" ] || { echo "eco: the repair wrote no timing report"; exit 1; }
cat "$timing"

# FINISH AND METAL FILL
# The fill goes into the GDS alone. 6_1_merged.gds keeps the layout without it.
finish() {
  $orfs do-finish
  $orfs do-gds
  [ -f "$eco/6_final.gds" ] || { echo "eco: no GDS written"; exit 1; }
  rm "$eco/6_final.gds"
  "$PYTHON_EXE" scripts/metal_fill.py --rules flow/metal_fill.json --in "$eco/6_1_merged.gds" --out "$eco/6_final.gds" \
    --report "$reports/metal_fill.txt" --threads "$NUM_CORES" || { echo "eco: the fill failed"; exit 1; }
  cat "$reports/metal_fill.txt"
}
finish

# TIMING WITH THE FINAL FILL
# The repair read the base's fill, dropped around the nets that it rerouted, which can read better
# than the final fill (0.12 ns on route-6). Where the final layout misses a slack with its own fill,
# the stage repairs its own result once more against that fill and finishes it again.
fill_check=$work/objects/ihp-sg13g2/fbc/eco/fill_timing
if ! scripts/fill_timing.sh --odb "$eco/6_final.odb" --gds "$eco/6_final.gds" --out "$fill_check" \
    --threads "$NUM_CORES" > "$reports/fill_timing.log" 2>&1; then
  tail -n 3 "$reports/fill_timing.log"
  "$PYTHON_EXE" scripts/fill_timing.py boxes "$eco/6_final.gds" "$eco/5_5_fill.tsv" || { echo "eco: no fill boxes"; exit 1; }
  cp "$timing" "$reports/eco_timing_first.txt"
  ECO_INPUT=5_route.odb ECO_FILL_BOXES=$PWD/$eco/5_5_fill.tsv $orfs run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
  cat "$timing"
  finish
  scripts/fill_timing.sh --odb "$eco/6_final.odb" --gds "$eco/6_final.gds" --out "$fill_check" \
    --threads "$NUM_CORES" > "$reports/fill_timing.log" 2>&1 || { tail -n 3 "$reports/fill_timing.log"; echo "eco: the layout misses a slack with its fill"; exit 1; }
fi
tail -n 1 "$reports/fill_timing.log"
echo "$now" > "$stamp"
