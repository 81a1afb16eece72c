# Usage: sta -exit tests/views/timing.tcl, with VIEWS, NETLIST, CORNER and MODE in the environment.
set views $::env(VIEWS)
set corner $::env(CORNER)
set mode $::env(MODE)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# VIEWS
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macros.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
read_verilog $views/$::env(NETLIST)
link_design fbc
read_sdc $views/fbc_$mode.sdc
read_spef $views/fbc_$corner.spef

# CHECKS
# Recovery, removal and clock gating checks count with setup and hold, as in sign-off.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# Drivers on nets without parasitics, counting top-level ports and the pins whose nets reach a load
# (clock tree dummy loads and unused SRAM outputs drive none).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr unannotated
    continue
  }
  set net [$pin net]
  if {$net eq "NULL"} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} {
    incr unannotated
  }
}
puts "unannotated $unannotated"
puts "slack setup [format %.6f [worst_slack -max]]"
puts "slack hold [format %.6f [worst_slack -min]]"
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
