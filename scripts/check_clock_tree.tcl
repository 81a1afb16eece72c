# Usage: openroad -exit -no_splash scripts/check_clock_tree.tcl, with DB, CORNER (slow, fast or typ),
# MODE (func or shift) and optionally SPEF, RULES, OUT and NUM_CORES in the environment. It exits
# with 1 on a miss and 2 when something cannot be measured.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set failures 0

proc give_up {text} {
  puts "CLOCK_TREE FAIL: cannot measure, $text"
  exit 2
}

proc item {name value limit {detail ""}} {
  global failures label
  if {![string is double -strict $value]} {
    give_up "$name has no value ($value)"
  }
  if {$limit eq "-"} {
    set status info
  } elseif {$value <= $limit + 1e-9} {
    set status ok
  } else {
    set status MISS
    incr failures
  }
  if {$limit ne "-"} {
    set limit [format %.3f $limit]
  }
  puts [string trimright [format "%s/%s %.3f %s %s %s" $label $name $value $limit $status $detail]]
}

set corner [setting CORNER slow]
set mode [setting MODE func]
if {$corner ni {slow fast typ} || $mode ni {func shift}} {
  give_up "CORNER must be slow, fast or typ and MODE func or shift"
}
set label $corner/$mode
set database [setting DB build/flow/results/ihp-sg13g2/fbc/eco/6_final.odb]
set out [setting OUT build/clock_check]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set rules [setting RULES $platform/IHP_rcx_patterns.rules]

# LIMITS
set insertion_limit 2.7
set skew_limit 0.6
set port_limit 0.3

# CORNER TABLE
set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
# The platform's rules are nominal only, so the slow and fast corners scale the extracted
# capacitance by the same spread that sign-off's own extraction uses for this kit.
set capacitance [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]

set liberty [list $platform/lib/sg13g2_stdcell_$cells.lib \
  $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macros.lib \
  $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib]
foreach file [concat $liberty [list $database $rules]] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

try {
  # LIBRARIES AND DATABASE
  foreach file $liberty {
    read_liberty $file
  }
  read_db $database
  set_thread_count [setting NUM_CORES 4]

  # CONSTRAINTS
  set ::env(MODE) $mode
  set ::clock_tree_built 1
  read_sdc constraints/fbc.sdc

  # ROUTED PARASITICS
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    set spef $::env(SPEF)
    if {![file readable $spef]} {
      give_up "$spef is missing"
    }
    puts "note: parasitics read from $spef"
  } else {
    set channel [open $rules]
    set models [regexp -all -line {^DensityModel\s} [read $channel]]
    close $channel
    if {$models != 1} {
      give_up "$rules holds $models RC models, and this check expects one nominal model"
    }
    puts "note: [file tail $rules] holds one RC corner (nominal); $corner takes its capacitance times $capacitance and its resistance as extracted"
    file mkdir $out
    set spef $out/$corner.spef
    file delete -force $spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    if {$capacitance != 1.0} {
      adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
    }
    write_spef $spef
    if {![file exists $spef]} {
      give_up "extraction found no routed net in $database"
    }
  }
  read_spef $spef
} on error {message} {
  give_up $message
}

if {![get_property [get_clocks clk] is_propagated]} {
  give_up "clk is not propagated"
}

# CLOCK PINS
set flops {}
set srams {}
set pins_of {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    give_up "[get_full_name $pin] hangs on a net with no routed wire"
  }
  dict lappend pins_of [$inst getName] $pin
  if {[[$inst getMaster] isBlock]} {
    lappend srams $pin
  } else {
    lappend flops $pin
  }
}
if {[llength $flops] == 0 || [llength $srams] == 0} {
  give_up "found [llength $flops] flip-flop and [llength $srams] SRAM clock pins"
}
puts "note: [llength $flops] flip-flop clock pins, [llength $srams] SRAM clock pins"

# ARRIVALS
# Every arrival is the late one (setup view, with the SDC's derate) of the rising edge. A tree
# that inverts the clock to a pin would bring its rise from the falling edge, half a period on.
set arrival {}
foreach pin [concat $flops $srams] {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    give_up "no clock arrival at [get_full_name $pin] ($rise, $fall)"
  }
  if {$rise >= $fall} {
    give_up "the rise at [get_full_name $pin] comes from the falling clock edge"
  }
  dict set arrival $pin $rise
}

proc extremes {pins} {
  global arrival
  set sorted [lsort -real -index 1 [lmap pin $pins {list $pin [dict get $arrival $pin]}]]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# INSERTION AND SKEW
lassign [extremes [concat $flops $srams]] earliest latest
lassign $earliest early_pin early_time
lassign $latest late_pin late_time
item insertion_max $late_time $insertion_limit [get_full_name $late_pin]
item insertion_min $early_time - [get_full_name $early_pin]
item skew [expr {$late_time - $early_time}] $skew_limit "flip-flops and SRAM clock pins"

lassign [extremes $flops] earliest latest
item skew_flip_flops [expr {[lindex $latest 1] - [lindex $earliest 1]}] - \
  "[get_full_name [lindex $earliest 0]] to [get_full_name [lindex $latest 0]]"
foreach pin $srams {
  item sram_arrival [dict get $arrival $pin] - [get_full_name $pin]
}

# Port budgets in the SDC count from the mean over the flip-flops, so the offsets do too.
set total 0.0
foreach pin $flops {
  set total [expr {$total + [dict get $arrival $pin]}]
}
set mean [expr {$total / [llength $flops]}]
item mean_arrival $mean - "[llength $flops] flip-flops"

# PORT REGISTERS
set block [ord::get_db_block]

proc first_registers {net direction} {
  global pins_of
  set found {}
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $pins_of [$inst getName]]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach next [$inst getITerms] {
        if {$direction eq "forward" ? ![$next isOutputSignal] : ![$next isInputSignal]} {
          continue
        }
        set other [$next getNet]
        if {$other ne "NULL" && ![dict exists $seen [$other getName]]} {
          dict set seen [$other getName] 1
          lappend queue $other
        }
      }
    }
  }
  return [dict keys $found]
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match rx_* $name] && ![string match ref_* $name] && ![string match out_* $name] && ![string match alarm* $name]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    give_up "port $name has no net"
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  set registers [first_registers $net $direction]
  if {[llength $registers] == 0} {
    give_up "no register found behind port $name"
  }
  foreach inst $registers {
    dict lappend port_registers $inst $name
  }
}

foreach inst [lsort [dict keys $port_registers]] {
  set ports [lsort -unique [dict get $port_registers $inst]]
  foreach pin [dict get $pins_of $inst] {
    set offset [expr {abs([dict get $arrival $pin] - $mean)}]
    item port_offset $offset $port_limit "[get_full_name $pin] ([join $ports {, }])"
  }
}

# HISTORY READ CLOCK
# The read data leave the macro late, so B_CLK must reach the macro no later than every capture
# register, which is judged against the earliest of them.
set captures [lmap pin $flops {
  if {![string match u_window.capture* [get_full_name [get_cells -of_objects $pin]]]} {
    continue
  }
  set pin
}]
if {[llength $captures] == 0} {
  give_up "no u_window.capture register"
}
set read_clock [get_pins u_history.u_macro/B_CLK]
if {[llength $read_clock] != 1 || ![dict exists $arrival $read_clock]} {
  give_up "u_history.u_macro/B_CLK is not a register clock pin"
}
set read_time [dict get $arrival $read_clock]
lassign [extremes $captures] earliest latest
item read_clock_after_earliest_capture [expr {$read_time - [lindex $earliest 1]}] 0 \
  "B_CLK at [format %.3f $read_time], [get_full_name [lindex $earliest 0]] at [format %.3f [lindex $earliest 1]]"
item read_clock_after_latest_capture [expr {$read_time - [lindex $latest 1]}] - \
  "[get_full_name [lindex $latest 0]] at [format %.3f [lindex $latest 1]], [llength $captures] capture registers"

if {$failures > 0} {
  puts "CLOCK_TREE FAIL $label ($failures items)"
  exit 1
}
puts "CLOCK_TREE PASS $label"
