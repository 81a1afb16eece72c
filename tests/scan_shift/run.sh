#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

out=${OUT:-build/scan_shift}
results=build/flow/results/ihp-sg13g2/fbc/eco
db=${DB:-$results/6_final.odb}
netlist=${NETLIST:-$results/6_final.v}
mkdir -p $out
start=$(date +%s)

# NETLIST
# NETLIST names a Verilog netlist and DB a database to write one from. Without either, the final
# netlist is taken unless the final database is newer.
if [ -z "${NETLIST:-}" ] && { [ -n "${DB:-}" ] || [ ! -f "$netlist" ] || [ "$db" -nt "$netlist" ]; }; then
  [ -f "$db" ] || fail "no database $db"
  netlist=$out/fbc.v
  rm -f $netlist
  cat > $out/write_netlist.tcl <<TCL
read_db $db
write_verilog $netlist
TCL
  timeout 900 openroad -exit -no_splash $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
    || fail "openroad could not write the netlist of $db (see $out/write_netlist.log)"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "netlist $netlist"

# EXPECTED CHAINS
# The stitching step logs each chain's length in the global placement log of the same run.
source_dir=$(dirname "${NETLIST:-$db}")
stitch_log=${STITCH_LOG:-$(echo "$source_dir" | sed 's|/results/|/logs/|')/3_1_place_gp_skip_io.log}
[ -f "$stitch_log" ] || fail "no stitching log $stitch_log (set STITCH_LOG)"
lengths=$(sed -n 's/.*FLW-0923\] Chain \([0-9]*\): \([0-9]*\) flip-flops.*/+length\1=\2/p' "$stitch_log")
[ "$(echo "$lengths" | grep -c .)" -eq 8 ] || fail "$stitch_log does not give the length of 8 chains"
# Spare flip-flops (spare_*) are placed after the chains are stitched and stay out of them.
all=$(grep -cE '^ *sg13g2_s?df[a-z0-9_]* ' "$netlist") || fail "no flip-flop in $netlist"
spares=$(grep -cE '^ *sg13g2_s?df[a-z0-9_]* spare_' "$netlist" || true)
flops=$((all - spares))
echo "expected: $(echo $lengths | tr -d +), $flops flip-flops, $spares spare flip-flops outside the chains"

# CELL MODELS
# Yosys turns the functions of the kit's Liberty file into zero-delay models. It skips the clock gates,
# whose output has no function, so sg13g2_slgcp_1 has its own model here. The SRAM macros take no part
# in shift and are stubs with their outputs at 0.
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "no Liberty file $liberty"
yosys -q -l $out/cells.log -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/sg13g2_cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read $liberty (see $out/cells.log)"

# BUILD
# The models are not compiled as a library, so a cell missing from them stops the build.
rm -rf $out/obj
timeout 3600 verilator --binary --timing -j 4 --build-jobs 4 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module fbc_scan_shift_tb -Mdir $out/obj -o fbc_scan_shift \
  $out/sg13g2_cells.v tests/scan_shift/sg13g2_slgcp_1.sv tests/scan_shift/sram_stub.sv \
  "$netlist" tests/scan_shift/fbc_scan_shift_tb.sv > $out/build.log 2>&1 \
  || { grep -m 5 '%Error' $out/build.log; fail "Verilator build failed or timed out (see $out/build.log)"; }
built=$(date +%s)
echo "build $((built - start)) s"

# SIMULATION
status=0
timeout 1800 $out/obj/fbc_scan_shift $lengths +flops=$flops > $out/sim.log 2>&1 || status=$?
cat $out/sim.log
echo "simulation $(($(date +%s) - built)) s"
[ $status -ne 124 ] || fail "simulation timed out"
[ $status -eq 0 ] || fail "simulation exited with status $status"
grep -q '^SCAN_SHIFT PASS' $out/sim.log || { grep -q '^SCAN_SHIFT FAIL' $out/sim.log || fail "no result line"; exit 1; }
