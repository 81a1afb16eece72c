set block [ord::get_db_block]
set next_size {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4}
set min_setup_slack 1.0
set min_hold_slack 0.3
set ::resize(bin) 20000 ;# 20 um bins for the footprint search

# OCCUPIED SITES
# Fillers are out by now, so every instance left in a row blocks its sites.
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set core [$block getCoreArea]

proc row_is_free {occupied y left right} {
  foreach span [dict get $occupied $y] {
    lassign $span span_left span_right
    if {$span_left < $right && $span_right > $left} {
      return 0
    }
  }
  return 1
}

proc routed_signal {net} {
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    return 0
  }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

# CANDIDATES
# Buffers whose next size up fits where they stand, so that no other cell moves. The footprint
# reaches one Metal2 pitch beyond the cell on each side.
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $next_size $master] || [$inst getPlacementStatus] ne "PLACED"
      || [$inst getOrient] ni {R0 MX} || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {![routed_signal $input] || ![routed_signal $output]} {
    continue
  }
  set box [$inst getBBox]
  set right [expr {[$box xMin] + [[[ord::get_db] findMaster [dict get $next_size $master]] getWidth]}]
  if {$right > [$core xMax] || ![row_is_free $occupied [$box yMin] [$box xMax] $right]} {
    continue
  }
  set footprint [list [expr {[$box xMin] - 480}] [$box yMin] [expr {$right + 480}] [$box yMax]]
  dict set candidates [$inst getName] [list $inst $footprint [$input getName] [$output getName]]
}

# METAL2 ABOVE THE CANDIDATES
# A wire of another net across the footprint would have to move for the new pins, and such a
# candidate is dropped.
set ::resize(bins) {}
dict for {name candidate} $candidates {
  lassign [lindex $candidate 1] left bottom right top
  for {set x [expr {$left / $::resize(bin)}]} {$x <= $right / $::resize(bin)} {incr x} {
    for {set y [expr {$bottom / $::resize(bin)}]} {$y <= $top / $::resize(bin)} {incr y} {
      dict lappend ::resize(bins) $x,$y $name
    }
  }
}
set ::resize(candidates) $candidates
set ::resize(blocked) {}

proc mark_blocked {net_name left bottom right top} {
  set bin $::resize(bin)
  for {set x [expr {$left / $bin}]} {$x <= $right / $bin} {incr x} {
    for {set y [expr {$bottom / $bin}]} {$y <= $top / $bin} {incr y} {
      if {![dict exists $::resize(bins) $x,$y]} {
        continue
      }
      foreach name [dict get $::resize(bins) $x,$y] {
        lassign [dict get $::resize(candidates) $name] - footprint input output
        lassign $footprint foot_left foot_bottom foot_right foot_top
        if {$net_name ne $input && $net_name ne $output && $left < $foot_right && $right > $foot_left
            && $bottom < $foot_top && $top > $foot_bottom} {
          dict set ::resize(blocked) $name 1
        }
      }
    }
  }
}

# Metal2 shapes in dbu: a wire is 200 wide, a via pad 290 square, and a patch is taken as a 600
# square around its point.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set net_name [$net getName]
  $decoder begin $wire
  set layer ""
  set point {}
  while {[set opcode [$decoder next]] != 12} {
    switch $opcode {
      0 - 1 - 2 - 3 {
        set layer [[$decoder getLayer] getName]
        set point {}
      }
      4 - 5 {
        lassign [$decoder getPoint] x y
        if {$layer eq "Metal2" && $point ne {}} {
          lassign $point last_x last_y
          mark_blocked $net_name [expr {min($x, $last_x) - 100}] [expr {min($y, $last_y) - 100}] \
            [expr {max($x, $last_x) + 100}] [expr {max($y, $last_y) + 100}]
        }
        set point [list $x $y]
      }
      6 - 7 {
        set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom_layer [[$via getBottomLayer] getName]
        set top_layer [[$via getTopLayer] getName]
        if {"Metal2" in [list $bottom_layer $top_layer] && $point ne {}} {
          lassign $point x y
          mark_blocked $net_name [expr {$x - 145}] [expr {$y - 145}] [expr {$x + 145}] [expr {$y + 145}]
        }
        set layer [expr {$layer eq $bottom_layer ? $top_layer : $bottom_layer}]
      }
      8 {
        if {$layer eq "Metal2" && $point ne {}} {
          lassign $point x y
          mark_blocked $net_name [expr {$x - 300}] [expr {$y - 300}] [expr {$x + 300}] [expr {$y + 300}]
        }
      }
    }
  }
}
utl::info FLW 963 "ECO test: [dict size $candidates] buffers can grow in place, [dict size $::resize(blocked)] of them under other nets' Metal2."

# CHOICE
# The first free candidate by name with slack to spare at its output.
set chosen ""
foreach name [lsort [dict keys $candidates]] {
  if {[dict exists $::resize(blocked) $name]} {
    continue
  }
  set pin [get_pins $name/X]
  set setup_slack [get_property $pin slack_max]
  set hold_slack [get_property $pin slack_min]
  if {$setup_slack ne "" && $hold_slack ne "" && $setup_slack >= $min_setup_slack && $hold_slack >= $min_hold_slack} {
    set chosen [lindex [dict get $candidates $name] 0]
    break
  }
}
if {$chosen eq ""} {
  utl::error FLW 961 "ECO test: no buffer with slack and room for the next size."
}

# RESIZE
set name [$chosen getName]
set old_master [[$chosen getMaster] getName]
set new_master [dict get $next_size $old_master]
replace_cell $name $new_master
set nets [list [[[$chosen findITerm A] getNet] getName] [[[$chosen findITerm X] getNet] getName]]
utl::info FLW 962 "ECO test: $name resized from $old_master to $new_master (setup slack [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns), nets $nets."

set record [open $::env(REPORTS_DIR)/eco_edit.txt w]
puts $record "instance $name $old_master $new_master"
foreach net $nets {
  puts $record "net $net"
}
close $record
