set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER CONTENTS
# The fixes expected are in control and status logic: reset flops for a missed state bit, muxes for
# a changed select, two- and three-input gates and an XOR for a changed decode or compare, and
# inverters and a buffer for polarity and drive.
set spare_mix {
  sg13g2_dfrbp_1 2
  sg13g2_mux2_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_nand3_1 1
  sg13g2_nor3_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_inv_1 2
  sg13g2_buf_2 1
  sg13g2_xor2_1 1
}
set spare_reach_um 200.0 ;# Manhattan distance from any standard cell to a cluster
set spare_margin_um 20.0 ;# room for the detailed placer's moves
set tie_fanout 8 ;# Liberty default_max_fanout
set spare_flop sg13g2_dfrbp_1
set spare_units {sched u_sched. config u_config. refresh u_refresh.}
set spare_ports {west {rx_ out_} north {ref_ alarm}}
set spare_edges {westedge {rx_ out_} northedge {ref_ alarm}}

# REGISTER CLOCK NET
# Spare flops sit on the clock net of most registers, so that the tree builder gives them leaves
# like any register. They stay out of the scan chains, which are stitched before they exist.
set clock_counts {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL"} {
    dict incr clock_counts [$clock getName]
  }
}
set clock_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $clock_counts] 0]
set clock_net [$block findNet $clock_name]
utl::info FLW 941 "Spare flops go on $clock_name ([dict get $clock_counts $clock_name] register clock pins)."

# AREAS TO AVOID
# Macro keep-outs and the half-density bands in front of the SRAM pins, which the detailed placement
# hook removes later.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
# The flow drops MACRO_ROWS_HALO_X and _Y from the environment before placement, so the keep-out
# is repeated here.
set halo_x [expr {round(5.0 * $dbu)}]
set halo_y [expr {round(5.0 * $dbu)}]
set avoid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend avoid [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A cluster is laid out in three rows of at most 32 um, and its spot keeps that much clear.
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
set half_width [expr {round(16.0 * $dbu)}]
set half_height [expr {2 * $row_height}]

proc spare_spot {x y} {
  lassign $::spare_core_box x0 y0 x1 y1
  set low_x [expr {$x0 + $::spare_half_width}]
  set high_x [expr {$x1 - $::spare_half_width}]
  set low_y [expr {$y0 + $::spare_half_height}]
  set high_y [expr {$y1 - $::spare_half_height}]
  set x [expr {min(max($x, $low_x), $high_x)}]
  set y [expr {min(max($y, $low_y), $high_y)}]
  for {set round 0} {$round < 8} {incr round} {
    set moved 0
    foreach zone $::spare_avoid {
      lassign $zone a b c d
      set a [expr {$a - $::spare_half_width}]
      set c [expr {$c + $::spare_half_width}]
      set b [expr {$b - $::spare_half_height}]
      set d [expr {$d + $::spare_half_height}]
      if {$x <= $a || $x >= $c || $y <= $b || $y >= $d} {
        continue
      }
      set best {}
      foreach exit [list [list $a $y] [list $c $y] [list $x $b] [list $x $d]] {
        lassign $exit ex ey
        if {$ex < $low_x || $ex > $high_x || $ey < $low_y || $ey > $high_y} {
          continue
        }
        set step [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$best eq "" || $step < [lindex $best 0]} {
          set best [list $step $ex $ey]
        }
      }
      if {$best ne ""} {
        lassign $best step x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}
set ::spare_core_box $core_box
set ::spare_avoid $avoid
set ::spare_half_width $half_width
set ::spare_half_height $half_height

# STANDARD CELLS
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# UNIT CLUSTERS
# The lanes are found by name, every g_lane index that has instances.
set lanes {}
foreach cell $cells {
  if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} [lindex $cell 0] -> lane]} {
    dict set lanes $lane 1
  }
}
foreach lane [lsort -integer [dict keys $lanes]] {
  lappend spare_units lane$lane "g_lane\\\[$lane\\\]."
}
set spots {}
foreach {cluster prefix} $spare_units {
  set points {}
  set length [string length $prefix]
  foreach cell $cells {
    if {[string equal -length $length $prefix [lindex $cell 0]]} {
      lappend points [lrange $cell 1 2]
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 942 "No placed instance starts with $prefix for spare cluster $cluster."
  }
  dict set spots $cluster [spare_spot {*}[centroid $points]]
}

# PORT REGISTER CLUSTERS
# A port register is the flop reached from the port through at most three buffers or inverters.
proc port_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && [string match sg13g2_*df* $master]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getMTerm] getSigType] eq "SIGNAL"} {
          lappend found {*}[port_registers [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}
foreach {cluster prefixes} $spare_ports {
  set points {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        foreach inst [lsort -unique [port_registers $net 3]] {
          set box [$inst getBBox]
          lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 943 "No port register found for spare cluster $cluster ($prefixes)."
  }
  dict set spots $cluster [spare_spot {*}[centroid $points]]
}

# PIN CLUSTERS
# The placer spreads the port registers well inside the core, so each pin group also gets a
# cluster on the core's edge in front of its pins.
foreach {cluster prefixes} $spare_edges {
  set points {}
  foreach bterm [$block getBTerms] {
    foreach prefix $prefixes {
      if {[string match $prefix* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $points] == 0} {
    utl::error FLW 949 "No pin found for spare cluster $cluster ($prefixes)."
  }
  dict set spots $cluster [spare_spot {*}[centroid $points]]
}

# GRID CLUSTERS
# Nodes sit on staggered rows, every other row shifted by half a node pitch, which packs Manhattan
# reach closest. A point between two rows is then within a quarter of the node pitch plus half the
# row pitch of a node. The first and last rows lie on the core's edges, and the row count is the
# one that needs the fewest nodes. A node that falls on a unit cluster is dropped.
set plan [expr {($spare_reach_um - $spare_margin_um) * $dbu}]
lassign $core_box x0 y0 x1 y1
set best {}
for {set rows 1} {$rows < 20} {incr rows} {
  set pitch_y [expr {($y1 - $y0) / double($rows)}]
  if {$pitch_y >= 2 * $plan} {
    continue
  }
  set columns [expr {int(ceil(($x1 - $x0) / (4.0 * ($plan - $pitch_y / 2.0))))}]
  set nodes [expr {($rows + 1) * ($columns + 1)}]
  if {$best eq "" || $nodes < [lindex $best 0]} {
    set best [list $nodes $rows $columns]
  }
}
lassign $best nodes rows columns
set pitch_y [expr {($y1 - $y0) / double($rows)}]
set pitch_x [expr {($x1 - $x0) / double($columns)}]
set near [expr {$spare_margin_um * $dbu}]

proc nearest {spots x y} {
  set best ""
  dict for {cluster spot} $spots {
    set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
for {set row 0} {$row <= $rows} {incr row} {
  set shift [expr {$row % 2 ? 0.5 : 0.0}]
  for {set column 0} {$column + $shift <= $columns} {incr column} {
    set x [expr {$x0 + ($column + $shift) * $pitch_x}]
    set y [expr {$y0 + $row * $pitch_y}]
    set spot [spare_spot $x $y]
    if {[nearest $spots {*}$spot] < $near} {
      continue
    }
    dict set spots [format r%dc%02d $row $column] $spot
  }
}

# COVERAGE
# Every standard cell must end within the planned reach. A cell left out gets a cluster of its own
# at the nearest free spot.
set extra 0
foreach cell $cells {
  lassign $cell name x y
  if {[nearest $spots $x $y] <= $plan} {
    continue
  }
  dict set spots [format fill%02d $extra] [spare_spot $x $y]
  incr extra
}
utl::info FLW 944 "[dict size $spots] spare clusters, [expr {$rows + 1}] staggered rows of [format %.0f [expr {$pitch_x / $dbu}]] x [format %.0f [expr {$pitch_y / $dbu}]] um, $extra added for coverage."

# CELLS
set low_inputs 0
set high_inputs 0
dict for {master count} $spare_mix {
  foreach mterm [[$db findMaster $master] getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$mterm getName] eq "CLK"} {
      continue
    }
    if {[$mterm getName] eq "RESET_B"} {
      incr high_inputs $count
    } else {
      incr low_inputs $count
    }
  }
}
set tie_cells [list sg13g2_tielo [expr {($low_inputs + $tie_fanout - 1) / $tie_fanout}] \
                    sg13g2_tiehi [expr {($high_inputs + $tie_fanout - 1) / $tie_fanout}]]

set width_limit [expr {2 * $half_width}]
set spares {}
set touched_nets {}
set area 0.0
dict for {cluster spot} $spots {
  lassign $spot centre_x centre_y
  set x [expr {round($centre_x - $half_width)}]
  set y [expr {round($centre_y - 1.5 * $row_height)}]
  set left $x
  set members {}
  foreach {master count} [concat $spare_mix $tie_cells] {
    set lib_master [$db findMaster $master]
    set short [string range $master 7 end]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $lib_master spare_${cluster}_${short}_$k]
      if {$x - $left + [$lib_master getWidth] > $width_limit} {
        set x $left
        incr y $row_height
      }
      $inst setLocation $x [expr {round($y)}]
      $inst setOrient R0
      $inst setPlacementStatus PLACED
      incr x [$lib_master getWidth]
      set area [expr {$area + [$lib_master getWidth] * [$lib_master getHeight] / double($dbu * $dbu)}]
      lappend members $inst
    }
  }

  # Ties
  set sources [dict create low {} high {}]
  set used [dict create low 0 high 0]
  foreach inst $members {
    switch [[$inst getMaster] getName] {
      sg13g2_tielo {dict lappend sources low [$inst findITerm L_LO]}
      sg13g2_tiehi {dict lappend sources high [$inst findITerm L_HI]}
    }
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK"} {
        $iterm connect $clock_net
        continue
      }
      set level [expr {$pin eq "RESET_B" ? "high" : "low"}]
      set source [lindex [dict get $sources $level] [expr {[dict get $used $level] / $tie_fanout}]]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$source getInst] getName]_net"]
        $source connect $net
        lappend touched_nets $net
      }
      $iterm connect $net
      dict incr used $level
    }
  }
  lappend spares {*}$members
}

# SUPPLIES AND DONT TOUCH
# Supplies are joined before dont_touch is set, since odb refuses to connect a dont_touch cell.
# Spare flops stay free so that the tree builder can move their clock pins onto its leaves.
global_connect
foreach inst $spares {
  if {[[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}
foreach net $touched_nets {
  $net setDoNotTouch 1
}

# FIGURES
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set design_area [expr {$cell_area - $area}]
utl::info FLW 945 [format "%d spare cells in %d clusters, %.0f um2, %.2f%% of the other standard cells' %.0f um2." \
  [llength $spares] [dict size $spots] $area [expr {100.0 * $area / $design_area}] $design_area]
