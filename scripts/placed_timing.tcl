# Usage: openroad -exit scripts/placed_timing.tcl with DB, MODE (func or shift), OUT, and optionally
# CORNER (slow or fast) and TREE (1 once the clock tree is built) in the environment.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

# LIBRARIES AND DATABASE
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macros.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
read_db $::env(DB)

# CONSTRAINTS AND WIRES
if {[info exists ::env(TREE)] && $::env(TREE)} {
  set ::clock_tree_built 1
}
read_sdc constraints/fbc.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# REPORTS
set out $::env(OUT)
report_worst_slack -max > $out.wns
report_tns > $out.tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $out.paths
report_checks -path_delay min -group_path_count 20 -format end > $out.hold
report_clock_latency -clock clk > $out.latency
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical
puts "setup [sta::worst_slack -max] [sta::total_negative_slack -max] hold [sta::worst_slack -min] [sta::total_negative_slack -min]"
