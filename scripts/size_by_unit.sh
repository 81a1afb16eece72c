#!/bin/sh
# Usage: scripts/size_by_unit.sh, from the top of the checkout; WORK names the output folder.
set -eu

work=${WORK:-build/size_by_unit}
results=$work/results/ihp-sg13g2/fbc/base
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$work/keep" "$work/flat"

# FRONT END OF THE FLOW
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/$work" \
  "$PWD/$results/1_1_yosys_canonicalize.rtlil"

# HIERARCHY KEPT, THEN FLAT
RESULTS=$results OUT=$work/keep yosys -c scripts/size_by_unit.tcl > "$work/keep/yosys.log" 2>&1
RESULTS=$results OUT=$work/flat FLAT=1 yosys -c scripts/size_by_unit.tcl > "$work/flat/yosys.log" 2>&1

# TABLE
python3 scripts/size_by_unit.py --stat "$work/keep/stat.json" --flat "$work/flat/stat.json" \
  --commit "$(git log -1 --format=%h -- rtl)" \
  --liberty "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
  | tee "$work/size_by_unit.rst"
