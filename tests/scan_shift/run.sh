#!/bin/sh
# Writes the netlist of a placed or routed database and shifts a random pattern through every scan
# chain with Icarus Verilog and the kit's cell models. DB names the database (default: the final one).
set -eu
cd "$(dirname "$0")/../.."
out=build/scan_shift
db=${DB:-build/flow/results/ihp-sg13g2/fbc/base/6_final.odb}
mkdir -p $out
[ -f "$db" ] || { echo "SCAN_SHIFT FAIL: no database $db"; exit 1; }

# NETLIST
cat > $out/write.tcl <<TCL
read_db $db
write_verilog $out/fbc.v
TCL
openroad -exit -no_splash $out/write.tcl > $out/write.log 2>&1

# SIMULATION
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -gspecify -DFUNCTIONAL -o $out/sim -s fbc_scan_shift_tb \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $out/fbc.v tests/scan_shift/fbc_scan_shift_tb.sv > $out/compile.log 2>&1 || { tail -5 $out/compile.log; exit 1; }
vvp -n $out/sim | tee $out/log
grep -q "^SCAN_SHIFT PASS" $out/log
