# Usage: openroad -exit scripts/write_views.tcl with CORNER (slow, typ or fast) and VIEWS (output folder)
# in the environment. One corner a session, because with several loaded the fast view takes the slow
# clock-to-output delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results build/flow/results/ihp-sg13g2/fbc/eco
if {[info exists ::env(FINAL)]} { set results $::env(FINAL) }
set views $::env(VIEWS)
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
file mkdir $views

# LIBRARIES AND LAYOUT
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macros.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
read_db $results/6_final.odb

# FUNCTIONAL CONSTRAINTS WITH THE BUILT TREE
set ::env(MODE) func
set ::clock_tree_built 1

# The views leave out the board drivers, since write_timing_model would count the clock port's
# driver into every arc.
set constraints [open constraints/fbc.sdc]
set text [read $constraints]
close $constraints
set filtered [open $views/fbc_views.sdc w]
puts $filtered [regsub -all -line {^set_driving_cell .*$} $text {}]
close $filtered
read_sdc $views/fbc_views.sdc

# PARASITICS
# The kit's rules hold one nominal corner, so the slow and fast views scale the extracted
# capacitance by the spread that sign-off's extraction uses for this kit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set capacitance [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]
adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
write_spef $views/fbc_$corner.spef

# TIMING MODEL
write_timing_model -library_name fbc_$corner $views/fbc_$corner.lib

# CORNER-FREE VIEWS, FROM THE SLOW SESSION
if {$corner eq "slow"} {
  write_verilog $views/fbc.v
  write_sdc $views/fbc.sdc
  write_abstract_lef -bloat_occupied_layers $views/fbc.lef
  file copy -force $results/6_final.gds $views/fbc.gds
}
