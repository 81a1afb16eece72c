# SRAM INPUT BUFFERS
# The estimate from global routes leaves out the coupling to neighbouring wires, and on route-2 a
# buf_1 driving u_pattern A_DIN[1] over 283 um came to 67 fF and 0.67 ns at the pin (estimate
# 0.26 ns, pin limit 0.595 ns). Wherever a cell weaker than buf_4 drives an SRAM input from over
# 100 um away, a buf_4 is placed at the pin, so the long wire ends on a small load and the pin's
# own wire is short. The delay it adds helps the SRAM input hold.
set block [ord::get_db_block]
set reach [ord::microns_to_dbu 100.0]
set step [ord::microns_to_dbu 6.0]
set targets {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [string match *CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL" || ![regexp {_[12]$} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach} {
      continue
    }
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    set y [expr {$below ? [$box yMin] - $step : [$box yMax] + $step}]
    lappend targets [list $iterm $y]
  }
}

global_route -start_incremental
set buffer [[ord::get_db] findMaster sg13g2_buf_4]
set count 0
foreach target $targets {
  lassign $target iterm y
  set net [$iterm getNet]
  set pin_box [$iterm getBBox]
  set inst [odb::dbInst_create $block $buffer sram_in_buf_$count]
  set pin_net [odb::dbNet_create $block sram_in_net_$count]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $pin_net
  $iterm connect $pin_net
  $inst setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y
  $inst setPlacementStatus PLACED
  incr count
}
utl::info FLW 951 "$count SRAM inputs buffered at the pin."
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram_inputs.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
