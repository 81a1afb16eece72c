# Run through ORFS (make run RUN_SCRIPT=flow/eco.tcl FLOW_VARIANT=eco) on a copy of the routed
# database as 5_0_routed.odb (or ECO_INPUT); writes 5_route.odb and 5_route.sdc for the stock finish.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set routed $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_0_routed.odb"}]
read_db $routed
set block [ord::get_db_block]
set work $::env(OBJECTS_DIR)/eco
file mkdir $work

# ROUTED PARASITICS
# Extraction rewrites every wire of the block as an ordered tree, and the router cannot read those
# trees back (a bend that ends in an extension becomes a diagonal wire, DRT-1010), so each routed
# state is written out and extracted in an OpenROAD session of its own, and the wires here stay as
# the router wrote them.
# The kit's extraction rules hold one nominal corner. Sign-off scales all of the extracted
# capacitance by 1.12 at the slow corner and 0.88 at the fast one through the SPEF's C_UNIT, and so
# does this stage. Note that adjust_rc scales from the extracted values and not from its last call,
# which had left the fast file of route-5 at 0.79.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Sign-off extracts with the technology LEF's cut resistances. The platform's setRC.tcl has written
# a tenth of them into the database.
set cut_ohms {}
set cut 0
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    set cut 0
  }
  if {[regexp {^\s+TYPE\s+CUT} $line]} {
    set cut 1
  }
  if {$cut && [regexp {^\s+RESISTANCE ([0-9.eE+-]+)} $line -> ohms]} {
    dict set cut_ohms $layer $ohms
  }
}
close $lef

proc extract_routed {odb tag} {
  set nominal $::work/${tag}_nominal.spef
  set extraction $::work/${tag}_extract.tcl
  set script [open $extraction w]
  puts $script "read_db $odb"
  puts $script "foreach {layer ohms} {$::cut_ohms} {"
  puts $script "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
  puts $script "}"
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $script "write_spef $nominal"
  close $script
  file delete $nominal
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $extraction >@ stdout 2>@ stderr
  if {![file exists $nominal]} {
    utl::error FLW 948 "Extraction of $odb wrote no $nominal."
  }

  dict for {corner scale} $::capacitance_scale {
    set source [open $nominal]
    set target [open $::work/${tag}_$corner.spef w]
    set scaled 0
    while {!$scaled && [gets $source line] >= 0} {
      if {$line eq "*C_UNIT 1 PF"} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      utl::error FLW 970 "$nominal has no *C_UNIT 1 PF line to scale."
    }
  }
  file delete $nominal
}

# SIGN-OFF TIMING
# Each mode and corner is timed as sign-off times it: a session of its own with only that corner's
# Liberty, MODE set, and the SPEF read before the constraints and again after them, because the
# port budgets in the SDC read the clock arrival when they are set.
proc time_routed {odb tag {corners {}}} {
  if {$corners eq ""} {
    set corners [dict keys $::capacitance_scale]
  }
  set sessions {}
  foreach mode {func shift} {
    foreach corner $corners {
      set session $::work/${tag}_${mode}_$corner
      set spef $::work/${tag}_$corner.spef
      set script [open $session.tcl w]
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        puts $script "read_liberty $lib"
      }
      puts $script "read_db $odb"
      puts $script "read_spef $spef"
      puts $script "set ::env(MODE) $mode"
      puts $script "set ::clock_tree_built 1"
      puts $script "source $::env(FBC_SDC)"
      puts $script "read_spef $spef"
      puts $script {proc worst {side} {
  set end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set pin [get_full_name [$end pin]]
  return [list [worst_slack -$side] $pin]
}}
      puts $script "set figures \[open $session.txt w\]"
      puts $script "puts \$figures \[concat $mode $corner \[worst max\] \[worst min\] \[sta::max_slew_violation_count\] \[sta::max_capacitance_violation_count\]\]"
      puts $script "close \$figures"
      puts $script "set slew_file $session.slew"
      puts $script {sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set pins [open $slew_file w]
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
  puts $pins $pin
}
close $pins}
      close $script
      file delete $session.txt
      lappend sessions $session
    }
  }

  set run "$::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 @.tcl > @.log 2>&1"
  if {[catch {exec xargs -P $::env(NUM_CORES) -I @ sh -c $run << [join $sessions \n]} message]} {
    utl::error FLW 971 "A timing session of $tag stopped ($message), see $::work/${tag}_*.log."
  }
  set figures {}
  foreach session $sessions {
    if {![file exists $session.txt]} {
      utl::error FLW 972 "The timing session $session.tcl wrote no figures."
    }
    set file [open $session.txt]
    lassign [gets $file] mode corner setup setup_end hold hold_end slew capacitance
    close $file
    set slew_pins {}
    if {[file exists $session.slew]} {
      set file [open $session.slew]
      set slew_pins [split [string trim [read $file]] \n]
      close $file
    }
    dict set figures "$mode $corner" [dict create setup $setup setup_end $setup_end hold $hold \
      hold_end $hold_end slew $slew capacitance $capacitance slew_pins $slew_pins]
  }
  return $figures
}

# SIGN-OFF LIMITS
# Antenna diodes count as loads for the resizer but not for the fanout limit, so fanout is counted
# here without them. Sign-off holds clock nets to the limit too.
proc fanout_over {limit} {
  set over {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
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

# FILL IN THE EXTRACTION
# The metal fill of the base GDS goes into a copy of the routed database as grounded shapes, which
# the extraction sees, and setup is timed and repaired at the slow corner with it. Grounded fill
# couples more than floating fill, so this bounds its effect. That fill was placed clear of the
# base's wires only, so it is dropped around the nets that a round has rerouted.
set fill_boxes [expr {[info exists ::env(ECO_FILL_BOXES)] ? $::env(ECO_FILL_BOXES) : ""}]
proc fill_routed {odb tag touched} {
  set boxes $::fill_boxes
  if {[llength $touched] > 0} {
    set margin [expr {5.0 * [$::block getDbUnitsPerMicron]}]
    set clear [open $::work/${tag}_clear.txt w]
    foreach name $touched {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        continue
      }
      set pins {}
      foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
      }
      foreach bterm [$net getBTerms] {
        lappend pins [$bterm getBBox]
      }
      if {[llength $pins] == 0} {
        continue
      }
      set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
      set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
      set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
      set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
      puts $clear [format "%.3f %.3f %.3f %.3f" [expr {($x0 - $margin) / [$::block getDbUnitsPerMicron]}] \
        [expr {($y0 - $margin) / [$::block getDbUnitsPerMicron]}] [expr {($x1 + $margin) / [$::block getDbUnitsPerMicron]}] \
        [expr {($y1 + $margin) / [$::block getDbUnitsPerMicron]}]]
    }
    close $clear
    set boxes $::work/${tag}_fill.tsv
    exec python3 scripts/fill_timing.py prune $::fill_boxes $::work/${tag}_clear.txt $boxes >@ stdout 2>@ stderr
  }
  set filled $::work/${tag}_filled.odb
  file delete $filled
  exec env FILL_TIMING_STEP=insert FILL_TIMING_ODB=$odb FILL_TIMING_BOXES=$boxes FILL_TIMING_FILLED=$filled \
    $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 scripts/fill_timing.tcl > $::work/${tag}_fill.log 2>@ stderr
  if {![file exists $filled]} {
    utl::error FLW 975 "The fill was not inserted into $filled, see $::work/${tag}_fill.log."
  }
  extract_routed $filled ${tag}_filled
  return [time_routed $odb ${tag}_filled {slow}]
}

proc limits_missed {tag figures fanout_misses} {
  set missed [expr {$fanout_misses > 0}]
  dict for {view values} $figures {
    dict with values {
      utl::info FLW 947 "[string totitle $tag] layout, $view: setup [format %.4f $setup] ns, hold\
        [format %.4f $hold] ns, $slew slew, $capacitance capacitance, $fanout_misses fanout misses."
      if {$setup < 0.0 || $hold < 0.0 || $slew > 0 || $capacitance > 0} {
        set missed 1
      }
    }
  }
  return $missed
}

proc setup_missed {tag figures} {
  set missed 0
  dict for {view values} $figures {
    dict with values {
      utl::info FLW 976 "[string totitle $tag] layout with the fill, $view: setup [format %.4f $setup] ns."
      if {$setup < 0.0} {
        set missed 1
      }
    }
  }
  return $missed
}

set odb $routed
set tag routed
extract_routed $odb $tag
set figures [time_routed $odb $tag]
set fanout_misses [llength [fanout_over 8]]
set missed [limits_missed $tag $figures $fanout_misses]
set filled_figures {}
if {$fill_boxes ne ""} {
  set filled_figures [fill_routed $odb $tag {}]
  set missed [expr {[setup_missed $tag $filled_figures] || $missed}]
}
set rerouted {}

# CONSTRAINTS
# Repair sees every corner of the flow at once and the SDC without MODE, which leaves the scan
# paths free, so that one pass covers both modes.
proc read_parasitics {tag} {
  foreach corner $::env(CORNERS) {
    set spef $::work/${tag}_$corner.spef
    if {$::fill_boxes ne "" && $corner eq "slow"} {
      set spef $::work/${tag}_filled_slow.spef
    }
    read_spef -corner $corner $spef
  }
}
read_parasitics $tag
set ::clock_tree_built 1
source $::env(FBC_SDC)
read_parasitics $tag
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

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

# SIZING FOR SLEW
proc pin_driver {name} {
  set split [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  foreach source [[$iterm getNet] getITerms] {
    if {[$source isOutputSignal] && ![[[$source getInst] getMaster] isBlock]} {
      return [$source getInst]
    }
  }
  return NULL
}

proc size_up {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $name -> base drive]} {
    return
  }
  foreach size {2 4 8 16} {
    set master [[ord::get_db] findMaster ${base}_$size]
    if {$size > $drive && $master ne "NULL" && "${base}_$size" ni $::env(DONT_USE_CELLS)} {
      $inst swapMaster $master
      utl::info FLW 978 "[$inst getName] sized up from $name to ${base}_$size for a slew limit."
      return
    }
  }
}

# REPAIR ROUNDS
# The stage repairs only a layout that breaks a limit, so a clean one passes through with its wires.
# Each round repairs, reroutes the edited nets and times the result again, and a second round
# repairs what the first one missed. ECO_EDIT_TCL names an edit of its own for the first round (the
# ECO test resizes a buffer with it).
set edit [expr {[info exists ::env(ECO_EDIT_TCL)] ? $::env(ECO_EDIT_TCL) : ""}]
set sram_outputs 0
set round 0
while {($missed || ($edit ne "" && $round == 0)) && $round < 2} {
  incr round
  if {$round > 1} {
    read_parasitics $tag
  }

  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_shape $net]
    }
  }

  # Nets edited before the incremental global routing starts keep their old guides, so edits come
  # after it.
  remove_fillers
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  if {$edit ne "" && $round == 1} {
    source $edit
  }
  if {$missed} {
    # SRAM OUTPUTS
    # repair_design buffers an SRAM output's long net at its Steiner estimate, which leaves out the
    # coupling, and on route-6 u_tap_a A_DOUT[23] kept 67 fF against 64 fF over 223 um through two
    # rounds. An SRAM output over its limit in the extracted timing gets a buf_4 at the pin instead,
    # so that the long wire hangs on the buffer.
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators -verbose
    set violators [sta::redirect_string_end]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set step [ord::microns_to_dbu 6.0]
    foreach {line name} [regexp -all -inline -line {^Pin (\S+)} $violators] {
      set split [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        continue
      }
      set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set box [$inst getBBox]
      set pin_box [$iterm getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
      set y [expr {$below ? [$box yMin] - $step : [$box yMax] + $step}]
      set buffer [odb::dbInst_create $block $buffer_master eco_sram_out_buf_$::sram_outputs]
      set pin_net [odb::dbNet_create $block eco_sram_out_net_$::sram_outputs]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      $buffer setLocation $pin_x $y
      $buffer setPlacementStatus PLACED
      utl::info FLW 977 "$name buffered at the pin ([$net getName])."
      incr ::sram_outputs
    }
    global_connect

    # repair_design leaves the extracted parasitics of the nets that it splits in place (EST-0027),
    # and on route-5 hold repair then read u_pattern A_DIN[29] at +0.17 ns behind a max_cap buffer
    # where sign-off read +0.0075 ns. With the source set to placement, each edited net is estimated
    # from its Steiner tree and every other net keeps its extracted values.
    est::set_parasitics_src placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

    # SLEW AT THE SIGN-OFF READING
    # repair_design reads the corners in one session, and on route-8 it left u_history B_MEN 0.9 ps
    # over its limit at the slow corner in two rounds: the nor2 that drives the pin took its input
    # from a buf_1 with eight loads. A pin over its slew limit in the last reading gets its driver one
    # size up, and so do the buffers and inverters that drive that driver's inputs.
    set slew_pins {}
    dict for {view values} $figures {
      lappend slew_pins {*}[dict get $values slew_pins]
    }
    set sized {}
    foreach name [lsort -unique $slew_pins] {
      set driver [pin_driver $name]
      if {$driver eq "NULL"} {
        continue
      }
      lappend sized $driver
      foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach source [[$iterm getNet] getITerms] {
          set master [[[$source getInst] getMaster] getName]
          if {[$source isOutputSignal] && [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
            lappend sized [$source getInst]
          }
        }
      }
    }
    foreach inst [lsort -unique $sized] {
      size_up $inst
    }
  }
  detailed_placement
  check_placement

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
  utl::info FLW 941 "Round $round: [llength $touched] nets changed by the edits: [lrange [lsort $touched] 0 19]"
  if {[llength $touched] == 0} {
    utl::warn FLW 973 "Round $round changed no net."
    break
  }

  # Every other net keeps its wires, and the router only routes the nets without one in its first
  # passes.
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

  # REROUTED TIMING
  set odb $work/round$round.odb
  set tag round$round
  write_db $odb
  extract_routed $odb $tag
  set figures [time_routed $odb $tag]
  set fanout_misses [llength [fanout_over 8]]
  set missed [limits_missed $tag $figures $fanout_misses]
  set rerouted [lsort -unique [concat $rerouted $touched]]
  if {$fill_boxes ne ""} {
    set filled_figures [fill_routed $odb $tag $rerouted]
    set missed [expr {[setup_missed $tag $filled_figures] || $missed}]
  }
}
if {$missed} {
  utl::warn FLW 974 "The layout still misses a limit after $round repair rounds."
}

# TIMING REPORT
# The final figures, one line for each mode and corner, to be read beside sign-off's.
set report [open $::env(REPORTS_DIR)/eco_timing.txt w]
puts $report [format "%-6s %-6s %10s %10s %6s %12s %7s  %-s" mode corner setup_ns hold_ns slew capacitance fanout "setup endpoint, hold endpoint"]
dict for {view values} $figures {
  dict with values {
    puts $report [format "%-6s %-6s %10.4f %10.4f %6d %12d %7d  %s, %s" {*}$view $setup $hold $slew \
      $capacitance $fanout_misses $setup_end $hold_end]
  }
}
dict for {view values} $filled_figures {
  dict with values {
    lassign $view mode corner
    puts $report [format "%-6s %-6s %10.4f %10s %6s %12s %7s  %s" $mode $corner+fill $setup - - - - $setup_end]
  }
}
close $report

# FILL AND SUPPLIES
if {$round > 0} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
