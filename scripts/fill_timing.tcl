set step $::env(FILL_TIMING_STEP)

# FILL AS GROUNDED SHAPES
# The boxes go onto the ground net as special wires, which the extraction takes as a grounded
# neighbour of every signal wire. Floating fill couples less, so this bounds the real effect.
if {$step eq "insert"} {
  read_db $::env(FILL_TIMING_ODB)
  set block [ord::get_db_block]
  set ground NULL
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] eq "GROUND"} {
      set ground $net
      break
    }
  }
  if {$ground eq "NULL"} {
    error "fill_timing: [$block getName] has no special ground net"
  }

  set boxes [open $::env(FILL_TIMING_BOXES)]
  gets $boxes line
  if {![regexp {^# top (\S+)$} $line -> top] || $top ne [$block getName]} {
    error "fill_timing: the GDS top cell ($line) is not the database's block [$block getName]"
  }
  gets $boxes line
  if {![regexp {^# dbu (\S+)$} $line -> gds_unit]} {
    error "fill_timing: no GDS unit in $::env(FILL_TIMING_BOXES)"
  }
  set scale [expr {$gds_unit * [$block getDbUnitsPerMicron]}]
  set die [$block getDieArea]

  set swire [odb::dbSWire_create $ground ROUTED]
  set count {}
  while {[gets $boxes line] >= 0} {
    lassign [split $line \t] name x0 y0 x1 y1
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      error "fill_timing: no layer $name in the technology"
    }
    set x0 [expr {round($x0 * $scale)}]
    set y0 [expr {round($y0 * $scale)}]
    set x1 [expr {round($x1 * $scale)}]
    set y1 [expr {round($y1 * $scale)}]
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      error "fill_timing: fill box $name ($x0 $y0 $x1 $y1) lies outside the die"
    }
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 FILLWIRE
    dict incr count $name
  }
  close $boxes
  dict for {name number} $count {
    puts "inserted $number fill boxes on $name into [$ground getName]"
  }
  write_db $::env(FILL_TIMING_FILLED)
  exit
}

# EXTRACTION
# Same rules, via resistances and single nominal corner as sign-off, whose per-corner scaling is
# applied to the written SPEF afterwards.
if {$step eq "extract"} {
  read_db $::env(FILL_TIMING_ODB)
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  foreach {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::env(FILL_TIMING_SPEF)
  exit
}

if {$step ne "time"} {
  error "fill_timing: unknown step $step"
}

# TIMING SESSION
set spef $::env(FILL_TIMING_SPEF)
set out $::env(FILL_TIMING_OUT)
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

suppress_message STA 1212
foreach lib $::env(FILL_TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(FILL_TIMING_ODB)
read_parasitics $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# CONSTRAINTS
foreach name {MODE SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
  set ::$name $::env($name)
}
cd $::env(FILL_TIMING_ROOT)
source $::env(FILL_TIMING_SDC)
cd $out
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again because the SDC asked for clock arrivals, and the timer keeps the
# reduced net models it built then.
read_parasitics $spef

# FACTS
set facts [open $out/session.tsv w]
proc name {object} {
  sta::get_full_name $object
}
proc on_macro {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "fill_timing: cannot read report_parasitic_annotation"
}
puts $facts "unannotated\t$bare"
puts $facts "partly_unannotated\t$partial"

foreach {side word} {max setup min hold} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    set cell [expr {[$pin is_top_level_port] ? "" : [get_property [$pin instance] ref_name]}]
    puts $facts [join [list end $side [$end check_role] [expr {[$end slack] * 1e9}] [name $pin] [name $start] \
      [$pin is_top_level_port] [on_macro $pin] $cell [$start is_top_level_port] [on_macro $start]] \t]
  }
  puts $facts "worst\t$side\t[expr {[sta::worst_slack_cmd $side] * 1e9}]"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $word.rpt
}

# CLOCK TREE
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    puts $facts "sink\t[name $pin]\t$arrival"
  }
}
puts $facts "mean_arrival\t[mean_clock_arrival [name [lindex [all_clocks] 0]]]"
report_clock_latency > clock_latency.rpt

puts $facts done
close $facts
