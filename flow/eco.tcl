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

# SIGN-OFF LIMITS
# The stage repairs only a layout that breaks a limit, so a clean one passes through with its wires.
# Antenna diodes count as loads for the resizer but not for the fanout limit, so fanout is counted
# here without them.
proc fanout_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr loads
      }
    }
    if {$loads > $limit} {
      lappend over [$net getName]
    }
  }
  return $over
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set fanout_misses [llength [fanout_over 8]]
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 947 "Routed layout: $slew_misses slew, $cap_misses capacitance, $fanout_misses fanout misses, setup [format %.3f $setup] ns, hold [format %.3f $hold] ns."
set repair [expr {$slew_misses + $cap_misses + $fanout_misses > 0 || $setup < 0.0 || $hold < 0.0}]

# REPAIR
# Nets edited before the incremental global routing starts keep their old guides, so edits come
# after it.
if {$repair} {
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0.02 -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement
}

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
if {$repair} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
