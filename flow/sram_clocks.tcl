set block [ord::get_db_block]
set ::fbc_sram_twins {}

# SRAM CLOCK PINS
# Each SRAM clock pin goes on the leaf that clocks most of its own registers: the capture
# registers for the history's read port (B_CLK must not be later than them), the launching
# registers elsewhere (their hold against the SRAM input pins).
proc fbc_is_register {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

proc fbc_port_pins {inst port direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match ${port}_* $name] || [string match *CLK $name] || [string match *BIST* $name]} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc fbc_registers_near {iterms direction depth} {
  set found {}
  set seen {}
  set front $iterms
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set inst [$other getInst]
        if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen [$inst getName] 1
        if {[fbc_is_register $inst]} {
          lappend found $inst
          continue
        }
        foreach pin [$inst getITerms] {
          if {$direction eq "in" ? [$pin isInputSignal] : [$pin isOutputSignal]} {
            lappend next $pin
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc fbc_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc fbc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc fbc_root {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [fbc_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

proc fbc_buffer_above {net name} {
  set driver [fbc_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 935 "$name: no clock buffer drives [$net getName]."
  }
  return [$driver getInst]
}

proc fbc_distance_um {leaf x y} {
  lassign [[[fbc_driver $leaf] getInst] getLocation] leaf_x leaf_y
  return [ord::dbu_to_microns [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]]
}

proc fbc_nearest_leaf {names x y} {
  set block [ord::get_db_block]
  set best ""
  foreach name $names {
    set distance [fbc_distance_um [$block findNet $name] $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Nets that clock registers directly and descend from the given root
proc fbc_leaves {root} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![fbc_is_register $inst]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [fbc_driver $net] eq "NULL"} {
      continue
    }
    dict set leaves [$net getName] 1
  }
  set found {}
  foreach name [dict keys $leaves] {
    if {[fbc_root [[ord::get_db_block] findNet $name]] eq $root} {
      lappend found $name
    }
  }
  return $found
}

foreach entry $::fbc_sram_clocks {
  lassign $entry macro_name pin net_name
  set macro [$block findInst $macro_name]
  set port [string index $pin 0]
  set two_port [expr {[llength [fbc_port_pins $macro B in]] > 0}]
  # The tap banks are written from the refresh engine's gated registers as well, so where no
  # register of the pin's own clock lies this close the search widens.
  if {$two_port && $port eq "B"} {
    set searches [list [list B out 2] [list B in 3]]
  } else {
    set searches [list [list $port in 3] [list $port out 2] [list $port in 8]]
  }
  set votes {}
  foreach search $searches {
    lassign $search side direction depth
    foreach register [fbc_registers_near [fbc_port_pins $macro $side $direction] $direction $depth] {
      set leaf [[$register findITerm CLK] getNet]
      if {[fbc_driver $leaf] eq "NULL" || [fbc_root $leaf] ne $net_name} {
        continue
      }
      dict incr votes [$leaf getName]
    }
    if {[dict size $votes] > 0} {
      break
    }
  }
  if {[dict size $votes] == 0} {
    utl::error FLW 933 "$macro_name/$pin: no register on $net_name found beside its pins."
  }
  # Of those leaves the one nearest the pin, since the registers can lie far from their SRAM.
  # Beyond 200 um the nearest leaf of the same clock serves instead, because every leaf arrives
  # within the tree's skew and a long wire at the pin costs more than the lost common path.
  set clock_pin [$macro findITerm $pin]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaf_name [fbc_nearest_leaf [dict keys $votes] $pin_x $pin_y]
  set distance [fbc_distance_um [$block findNet $leaf_name] $pin_x $pin_y]
  if {$distance > 200.0} {
    set leaf_name [fbc_nearest_leaf [fbc_leaves $net_name] $pin_x $pin_y]
    set distance [fbc_distance_um [$block findNet $leaf_name] $pin_x $pin_y]
  }
  set leaf [$block findNet $leaf_name]
  set mine [expr {[dict exists $votes $leaf_name] ? [dict get $votes $leaf_name] : 0}]

  # Twin of the leaf buffer
  # The twin drives the pin alone, so the SRAM clock comes a little ahead of the registers on the
  # leaf, which helps the SRAM input hold and the read data and costs only SRAM input setup. Where
  # the leaf's parent already drives eight pins, the twin copies the parent buffer one level up.
  set template [[fbc_driver $leaf] getInst]
  set feed [[$template findITerm A] getNet]
  while {[fbc_sinks $feed] >= 8} {
    set template [fbc_buffer_above $feed "$macro_name/$pin"]
    set feed [[$template findITerm A] getNet]
  }
  set suffix "[string map {. _} $macro_name]_$pin"
  set twin [odb::dbInst_create $block [$template getMaster] "clkbuf_sram_$suffix"]
  set twin_net [odb::dbNet_create $block "clknet_sram_$suffix"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm X] connect $twin_net
  $clock_pin connect $twin_net
  set step [ord::microns_to_dbu 8.0]
  set below [expr {$pin_y - [[$macro getBBox] yMin] < [[$macro getBBox] yMax] - $pin_y}]
  $twin setLocation $pin_x [expr {$below ? [[$macro getBBox] yMin] - $step : [[$macro getBBox] yMax] + $step}]
  $twin setPlacementStatus PLACED

  # Registers that capture the read data
  set captures {}
  foreach register [fbc_registers_near [fbc_port_pins $macro $port out] out 2] {
    if {[fbc_root [[$register findITerm CLK] getNet]] eq $net_name} {
      lappend captures [$register getName]
    }
  }
  if {[llength $captures] > 0} {
    dict set ::fbc_sram_twins "$macro_name/$pin" [list $twin $captures]
  }
  utl::info FLW 936 "$macro_name/$pin on a twin of [$template getName], [format %.0f $distance] um away, $mine registers of its own on its leaf."
}

# ARRIVAL AGAINST THE REGISTERS
# Every SRAM clock pin must arrive no later than the earliest register that captures its read data.
# The placement estimate read 0.03 ns early where the routed layout was late (route-2), so a pin within
# 0.05 ns of its earliest register is fed one level higher.
set ::clock_tree_built 1
source $::env(FBC_SDC)
set guard 0.05
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set late {}
  dict for {name entry} $::fbc_sram_twins {
    lassign $entry twin captures
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    set earliest ""
    foreach register $captures {
      set time [get_property [sta::find_pin $register/CLK] arrival_max_rise]
      if {![string is double -strict $time]} {
        utl::error FLW 940 "$register/CLK has no clock arrival."
      }
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
    if {![string is double -strict $arrival]} {
      utl::error FLW 940 "$name has no clock arrival."
    }
    utl::info FLW 937 "$name at [format %.3f $arrival] ns, earliest of [llength $captures] capture registers at [format %.3f $earliest] ns."
    if {$arrival > $earliest - $guard} {
      lappend late $name
    }
  }
  if {[llength $late] == 0} {
    break
  }
  foreach name $late {
    set twin [lindex [dict get $::fbc_sram_twins $name] 0]
    set feed [[$twin findITerm A] getNet]
    set template [fbc_buffer_above $feed $name]
    set upper [[$template findITerm A] getNet]
    while {[fbc_sinks $upper] >= 8} {
      set template [fbc_buffer_above $upper $name]
      set upper [[$template findITerm A] getNet]
    }
    [$twin findITerm A] disconnect
    [$twin findITerm A] connect $upper
    utl::info FLW 938 "$name late, its twin now fed beside [$template getName]."
  }
}
if {[llength $late] > 0} {
  utl::warn FLW 939 "SRAM clock pins still late after three rounds: $late"
}
