#!/bin/sh
# Resets around SRAM writes with Icarus Verilog on the RTL and the kit's cell and SRAM models.
set -eu
cd "$(dirname "$0")/../.."
out=build/sram_reset
mkdir -p $out
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -o $out/sim -s fbc_sram_reset_tb \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $files tests/sram_reset/sram_pin_monitor.sv tests/sram_reset/fbc_sram_reset_tb.sv 2> $out/compile.log || {
  cat $out/compile.log
  exit 1
}
vvp -n $out/sim | tee $out/log
grep -q "^SRAM_RESET PASS" $out/log
