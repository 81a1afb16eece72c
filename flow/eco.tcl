# Run through ORFS (make run RUN_SCRIPT=flow/eco.tcl FLOW_VARIANT=eco) on a copy of the routed
# database as 5_0_routed.odb; writes 5_route.odb and 5_route.sdc for the stock finish.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_0_routed.odb
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(FBC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTED PARASITICS
# The kit's extraction rules hold one nominal corner, so both timing corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_0_routed.spef
read_spef $::env(RESULTS_DIR)/5_0_routed.spef
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# SNAPSHOT
# Each net's pins and their cells' places, so that only the nets the repair touched lose their
# wires.
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_shape $net]
  }
}

# REPAIR
# Nets edited before the incremental global routing starts keep their old guides, so the clock
# move comes after it.
remove_fillers
global_route -start_incremental

# HISTORY READ CLOCK
# The tree hung B_CLK straight on a leaf whose parent was full, and on the routed layout (route-2)
# it came 0.03 ns after the earliest capture register at the slow corner. A twin of the leaf's
# parent buffer, fed one level higher and placed at the pin, brings it one stage earlier.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc sinks_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
set read_macro [$block findInst u_history.u_macro]
set read_clock [$read_macro findITerm B_CLK]
set leaf_buffer [driver_of [$read_clock getNet]]
if {$leaf_buffer ne "NULL" && [string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} {
  set parent_net [[$leaf_buffer findITerm A] getNet]
  set parent_buffer [driver_of $parent_net]
  if {$parent_buffer eq "NULL" || ![string match sg13g2_buf_* [[$parent_buffer getMaster] getName]]} {
    utl::error FLW 943 "B_CLK: the leaf [$leaf_buffer getName] has no buffer above it."
  }
  set feed [[$parent_buffer findITerm A] getNet]
  if {[sinks_of $feed] >= 8} {
    utl::error FLW 944 "B_CLK: [$feed getName] already drives 8 pins."
  }
  set twin [odb::dbInst_create $block [$parent_buffer getMaster] clkbuf_sram_u_history_u_macro_B_CLK]
  set twin_net [odb::dbNet_create $block clknet_sram_u_history_u_macro_B_CLK]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm X] connect $twin_net
  $read_clock disconnect
  $read_clock connect $twin_net
  set pin_box [$read_clock getBBox]
  $twin setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[[$read_macro getBBox] yMin] - [ord::microns_to_dbu 8.0]}]
  $twin setPlacementStatus PLACED
  utl::info FLW 945 "B_CLK moved from [$leaf_buffer getName] to a twin of [$parent_buffer getName]."
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.02 -skip_pin_swap
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement

# TOUCHED NETS
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
utl::info FLW 941 "$touched nets changed by the repair."

# An untouched layout keeps its routing as it is.
if {$touched > 0} {
  # The router cannot read back its own diagonal patches at the off-grid SRAM and port pins
  # (DRT-1010), and with the rest of the old wires in place it met them as hundreds of thousands
  # of violations, so every signal net is routed again from the new global routes.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  utl::info FLW 942 "$rerouted signal nets routed again."

  # ROUTING
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

  # UNROUTED NETS
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    utl::error FLW 946 "[llength $unrouted] nets have no wire after routing: [lrange $unrouted 0 9]"
  }
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
