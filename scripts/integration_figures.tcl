# Usage: openroad -exit -no_splash scripts/integration_figures.tcl, with DB, OUT and NUM_CORES optionally in
# the environment. Without CORNER it runs one child session per corner and then reads the database itself.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DB build/flow/results/ihp-sg13g2/fbc/eco/6_final.odb]
set out [setting OUT build/integration_figures]
set threads [setting NUM_CORES 2]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
if {![file readable $database]} {
  puts "FIGURES FAIL: no database $database"
  exit 1
}
file mkdir $out

# CLOCK AT ONE CORNER
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  set cells [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]
  set macros [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C} $corner]
  set capacitance [dict get {slow 1.12 fast 0.88 typ 1.0} $corner]

  read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macros.lib
  read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
  read_db $database
  set_thread_count $threads

  set ::env(MODE) func
  set ::clock_tree_built 1
  read_sdc constraints/fbc.sdc

  # The kit's rules hold one nominal corner, so the slow and fast corners scale the extracted
  # capacitance as the clock-tree check and the views do.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  adjust_rc -res_factor 1.0 -cc_factor $capacitance -gndc_factor $capacitance
  write_spef $out/$corner.spef
  read_spef $out/$corner.spef

  # Every arrival is the late rising one, as in the clock-tree check.
  set earliest {}
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      puts "FIGURES FAIL: no clock arrival at [get_full_name $pin]"
      exit 1
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  puts [format "%s clock earliest_sink %.3f %s" $corner {*}$earliest]
  puts [format "%s clock latest_sink %.3f %s" $corner {*}$latest]
  puts [format "%s clock mean_flip_flops %.3f" $corner [mean_clock_arrival clk]]

  # Worst slack of each interface against its budget in the SDC.
  foreach {interface pattern} {rx rx_* ref ref_* out out_* alarm alarm*} {
    set setup {}
    set hold {}
    foreach port [get_ports $pattern] {
      lappend setup [get_property $port slack_max]
      lappend hold [get_property $port slack_min]
    }
    puts [format "%s port %s setup_slack %.3f hold_slack %.3f" $corner $interface \
      [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
  }
  exit 0
}

# ONE CHILD SESSION PER CORNER
foreach corner {slow fast typ} {
  set ::env(CORNER) $corner
  if {[catch {exec openroad -exit -no_splash [info script] > $out/$corner.log 2>@1} message]} {
    puts "FIGURES FAIL: the $corner session ended with an error (see $out/$corner.log)"
    exit 1
  }
  set channel [open $out/$corner.log]
  foreach line [split [read $channel] "\n"] {
    if {[string match "$corner *" $line]} {
      puts $line
    }
  }
  close $channel
}
unset ::env(CORNER)

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY STRAPS
proc spread {values} {
  set values [lsort -real -unique $values]
  set steps {}
  foreach left [lrange $values 0 end-1] right [lrange $values 1 end] {
    dict incr steps [format %.2f [expr {$right - $left}]]
  }
  set pitch [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]
  return [list [llength $values] [format %.2f [lindex $values 0]] $pitch]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.2f %.2f %.2f %.2f core %.2f %.2f %.2f %.2f" \
  [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] \
  [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {double([$box getDX]) / $dbu}]
      set height [expr {double([$box getDY]) / $dbu}]
      if {$width < $height} {
        set key "$layer vertical [format %.2f $width]"
        dict lappend shapes $key [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        dict lappend ends $key [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
      } else {
        set key "$layer horizontal [format %.2f $height]"
        dict lappend shapes $key [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        dict lappend ends $key [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
      }
    }
  }
  dict for {key centres} $shapes {
    lassign [spread $centres] count first pitch
    set reach [dict get $ends $key]
    puts [format "strap %s %s count %d first_centre %s pitch %s from %.2f to %.2f" [$net getName] $key \
      $count $first $pitch [tcl::mathfunc::min {*}$reach] [tcl::mathfunc::max {*}$reach]]
  }

  foreach bterm [$net getBTerms] {
    set layers {}
    set count 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
        incr count
      }
    }
    puts "supply_pin [$bterm getName] shapes $count layers [dict keys $layers]"
  }
}

# SIGNAL PINS
set die_box [$block getDieArea]
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [lindex [lsort -integer -index 1 [list \
        [list west [expr {$x - [$die_box xMin]}]] [list east [expr {[$die_box xMax] - $x}]] \
        [list south [expr {$y - [$die_box yMin]}]] [list north [expr {[$die_box yMax] - $y}]]]] 0 0]
      dict lappend sides "$side [[$box getTechLayer] getName]" [$bterm getName]
    }
  }
}
dict for {key names} $sides {
  puts "pins $key count [llength $names]"
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
puts [format "pin clk centre %.2f %.2f" [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / $dbu}] \
  [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]]

# SCAN CHAINS
# A chain runs from scan_in through SCD pins to scan_out. Repair may have put buffers on the way, and
# a buffer on a Q net can feed the functional loads only, so every buffered branch is searched.
proc next_on_chain {start end_net} {
  set queue [list $start]
  set seen [dict create [$start getName] 1]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq $end_net} {
      return [list end]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return {}
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    puts "FIGURES FAIL: scan_in\[$chain\] or scan_out\[$chain\] is missing"
    exit 1
  }
  set net [$scan_in getNet]
  set end_net [$scan_out getNet]
  set flops 0
  set clocks {}
  while 1 {
    set step [next_on_chain $net $end_net]
    if {$step eq ""} {
      puts "FIGURES FAIL: chain $chain stops at net [$net getName] after $flops flip-flops"
      exit 1
    }
    if {[lindex $step 0] eq "end"} {
      break
    }
    set inst [lindex $step 1]
    incr flops
    if {$flops > 100000} {
      puts "FIGURES FAIL: chain $chain does not end"
      exit 1
    }
    # Leaf nets of the tree under the refresh engine's clock gate carry its name.
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict set clocks [expr {[string match *gclk* $leaf] ? "gated" : "free"}] 1
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $flops
  puts "chain $chain flip_flops $flops clock [join [dict keys $clocks] ,]"
}
puts "chains [llength $lengths] total [tcl::mathop::+ {*}$lengths]"
