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
# Extraction rewrites every wire of the block as an ordered tree, and the router cannot read those
# trees back (a bend that ends in an extension becomes a diagonal wire, DRT-1010), so the copy is
# extracted in an OpenROAD session of its own and the wires here stay as the router wrote them.
# The kit's extraction rules hold one nominal corner. Sign-off scales the extracted capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, and so does this stage: with the nominal file at
# both corners it read setup 0.34 ns better than sign-off on route-3 and 0.32 ns on route-5, and it
# passed route-5, which sign-off failed by 0.113 ns.
set spef_slow $::env(RESULTS_DIR)/5_0_routed_slow.spef
set spef_fast $::env(RESULTS_DIR)/5_0_routed_fast.spef
set extraction $::env(OBJECTS_DIR)/eco_extract.tcl
set script [open $extraction w]
puts $script "read_db $::env(RESULTS_DIR)/5_0_routed.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12"
puts $script "write_spef $spef_slow"
puts $script "adjust_rc -res_factor 1.0 -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]"
puts $script "write_spef $spef_fast"
close $script
file delete $spef_slow $spef_fast
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr
foreach spef [list $spef_slow $spef_fast] {
  if {![file exists $spef]} {
    utl::error FLW 948 "Extraction of the routed copy wrote no $spef."
  }
}
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# SNAPSHOT
# Each net's pins with their cells' masters, places and orientations, so that only the nets whose
# pins were edited, resized or moved lose their wires.
proc net_shape {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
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
# after it. ECO_EDIT_TCL names an edit of its own (the ECO test resizes a buffer with it).
set edit [expr {[info exists ::env(ECO_EDIT_TCL)] ? $::env(ECO_EDIT_TCL) : ""}]
if {$repair || $edit ne ""} {
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  if {$edit ne ""} {
    source $edit
  }
  if {$repair} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin 0.02 -skip_pin_swap
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }
  detailed_placement
  check_placement
}

# TOUCHED NETS
set touched {}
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
  lappend touched $name
}
utl::info FLW 941 "[llength $touched] nets changed by the edits: [lrange [lsort $touched] 0 19]"

# An untouched layout keeps its routing as it is. Every other net keeps its wires, and the router
# only routes the nets without one in its first passes.
if {[llength $touched] > 0} {
  global_route -end_incremental

  # CLOCK TRUNK RULES
  # Read back from the database, the trunk nets' pin vias break their own double spacing against
  # the fingers of the buf_16 outputs (20 Metal1 markers on route-2 with nothing edited), and the
  # router reroutes parts of the trunks to clear them. The rules are taken off the nets that keep
  # their wires for the routing and put back after it. The rules only double the spacing, so those
  # wires stay as they are, but a new wire can pass a trunk at the default spacing.
  set held_rules {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set held_rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }

  # ROUTING
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  dict for {name rule} $held_rules {
    [$block findNet $name] setNonDefaultRule $rule
  }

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
if {$repair || $edit ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
