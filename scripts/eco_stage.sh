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
now=$(cat "$base/5_route.odb" flow/eco.tcl flow/global_route.tcl flow/backend.mk | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$now" ] && [ -f "$eco/6_final.gds" ]; then
  echo "eco: unchanged inputs, results kept"
  exit 0
fi

# ROUTED COPY
rm -rf "$eco" "$work/logs/ihp-sg13g2/fbc/eco" "$work/reports/ihp-sg13g2/fbc/eco" "$work/objects/ihp-sg13g2/fbc/eco"
mkdir -p "$eco"
cp "$base/5_route.odb" "$eco/5_0_routed.odb"
cp -r "$work/objects/ihp-sg13g2/fbc/base" "$work/objects/ihp-sg13g2/fbc/eco"

# REPAIR AND REROUTE
# ORFS pipes the run through tee, so success is judged by the database it writes.
$orfs run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
[ -f "$eco/5_route.odb" ] && [ -f "$eco/5_route.sdc" ] || { echo "eco: the repair wrote no database"; exit 1; }

# FINISH
$orfs do-finish
$orfs do-gds
[ -f "$eco/6_final.gds" ] || { echo "eco: no GDS written"; exit 1; }
echo "$now" > "$stamp"
