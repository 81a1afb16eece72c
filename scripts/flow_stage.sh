#!/bin/sh
# Runs one ORFS stage into build/flow. A stage whose inputs hash as at its last run keeps its results:
# they are touched in stage order, so that make does not redo them after a fresh checkout.
set -eu

stage=$1
work=${WORK_HOME:-build/flow}
results=$work/results/ihp-sg13g2/fbc/base
stamps=$work/stamps
mkdir -p "$stamps"

inputs_synth="design.json rtl/*.sv constraints/*.sdc flow/config.mk"
inputs_floorplan="flow/scan_replace.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl flow/tracks.tcl flow/fastroute.tcl"
inputs_place="flow/scan_stitch.tcl flow/spares.tcl flow/detail_place.tcl"
inputs_cts="flow/backend.mk flow/pre_cts.tcl flow/sram_clocks.tcl flow/post_cts.tcl"
inputs_route="flow/global_route.tcl flow/grt_repair.tcl"
inputs_finish=""

hash_of() {
  cat $(ls $1 2>/dev/null) 2>/dev/null | sha256sum | cut -d' ' -f1
}

outputs_synth="clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc"
outputs_floorplan="2_1_floorplan.odb 2_2_floorplan_macro.odb 2_3_floorplan_tapcell.odb 2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc"
outputs_place="3_1_place_gp_skip_io.odb 3_2_place_iop.odb 3_3_place_gp.odb 3_4_place_resized.odb 3_5_place_dp.odb 3_place.odb 3_place.sdc"
outputs_cts="4_1_cts.odb 4_cts.odb 4_cts.sdc"
outputs_route="5_1_grt.odb 5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc"
outputs_finish="6_1_fill.odb 6_1_fill.sdc log:6_report.log 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc 6_1_merged.gds 6_final.gds"

# Keep every earlier stage whose inputs are unchanged.
chain=""
for step in synth floorplan place cts route finish; do
  eval inputs=\$inputs_$step
  chain="$chain $inputs"
  now=$(hash_of "$chain")
  if [ -f "$stamps/$step" ] && [ "$(cat "$stamps/$step")" = "$now" ]; then
    eval outputs=\$outputs_$step
    for file in $outputs; do
      case $file in
        log:*) path=$work/logs/ihp-sg13g2/fbc/base/${file#log:} ;;
        *) path=$results/$file ;;
      esac
      [ -e "$path" ] && touch "$path"
    done
  else
    break
  fi
  [ "$step" = "$stage" ] && break
done

# The flow's own Makefile loses its stage order under a parallel make (make -j4 ci), so it runs
# serially with its own threads.
make -j1 -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/$work" "$stage"

# Record what this run was built from.
chain=""
for step in synth floorplan place cts route finish; do
  eval inputs=\$inputs_$step
  chain="$chain $inputs"
  hash_of "$chain" > "$stamps/$step"
  [ "$step" = "$stage" ] && break
done
