proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one macro inside $wrapper, found [llength $found]."
  }
  return [lindex $found 0]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Columns snap to the 0.48 um track pitch, never outside the core, so that the pins of flush
# macros line up with the Metal2 tracks as far as their own pitch allows.
proc place_at {inst x y orientation} {
  set x [expr {max($::fbc(left), floor($x / 0.48 + 1e-6) * 0.48)}]
  set y [expr {round($y / 0.005) * 0.005}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc add_blockage {left bottom right top density} {
  set left [expr {max($left, $::fbc(left))}]
  set bottom [expr {max($bottom, $::fbc(bottom))}]
  set right [expr {min($right, $::fbc(right))}]
  set top [expr {min($top, $::fbc(top))}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  $blockage setMaxDensity $density
}

proc hold_band_beside {inst pin_side} {
  set box [$inst getBBox]
  set left [expr {[microns [$box xMin]] - $::env(MACRO_ROWS_HALO_X)}]
  set right [expr {[microns [$box xMax]] + $::env(MACRO_ROWS_HALO_X)}]
  if {$pin_side eq "bottom"} {
    set top [expr {[microns [$box yMin]] - $::env(MACRO_ROWS_HALO_Y)}]
    set bottom [expr {$top - $::fbc(hold_band)}]
  } else {
    set bottom [expr {[microns [$box yMax]] + $::env(MACRO_ROWS_HALO_Y)}]
    set top [expr {$bottom + $::fbc(hold_band)}]
  }
  add_blockage $left $bottom $right $top $::fbc(hold_band_density)
}

# ORFS sources this file inside a procedure, so the values that the procedures above share
# live in the global array fbc.
set core [[ord::get_db_block] getCoreArea]
set ::fbc(left) [microns [$core xMin]]
set ::fbc(bottom) [microns [$core yMin]]
set ::fbc(right) [microns [$core xMax]]
set ::fbc(top) [microns [$core yMax]]

set history [find_macro u_history]
set spectrum_b [find_macro u_spectrum_b]
set pattern [find_macro u_pattern]
set tap_a [find_macro u_tap_a]
set tap_b [find_macro u_tap_b]
set spectrum_a [find_macro u_spectrum_a]
set history_height [microns [[$history getMaster] getHeight]]
set bank_width [microns [[$tap_a getMaster] getWidth]]
set bank_height [microns [[$tap_a getMaster] getHeight]]

# Neighbours in a row share no pins, so only their two row keep-outs lie between them.
set row_gap [expr {2 * $::env(MACRO_ROWS_HALO_X)}]

# NORTH ROW
# Every SRAM pin is on the bottom edge in the LEF, so R0 turns the north row's pins to the centre.
place_at $history $::fbc(left) [expr {$::fbc(top) - $history_height}] R0
set pattern_x [expr {$::fbc(right) - $bank_width}]
place_at $pattern $pattern_x [expr {$::fbc(top) - $bank_height}] R0
set spectrum_b_x [expr {[microns [[$pattern getBBox] xMin]] - $row_gap - $bank_width}]
place_at $spectrum_b $spectrum_b_x [expr {$::fbc(top) - $bank_height}] R0

# The transmit reference and the alarms enter between u_history and u_spectrum_b.
set north_gap [expr {[microns [[$spectrum_b getBBox] xMin]] - [microns [[$history getBBox] xMax]]}]
if {$north_gap < 40.0} {
  utl::error FLW 912 "The north pin gap is [format %.1f $north_gap] um, below 40 um, so the core is too narrow for the north row."
}

# SOUTH ROW
# MX turns the south row's pins up to the centre. The south-east corner stays free for the clock.
set x $::fbc(left)
foreach inst [list $tap_a $tap_b $spectrum_a] {
  place_at $inst $x $::fbc(bottom) MX
  set x [expr {[microns [[$inst getBBox] xMax]] + $row_gap}]
}
set corner_width [expr {$::fbc(right) - [microns [[$spectrum_a getBBox] xMax]]}]
if {$corner_width < 150.0} {
  utl::error FLW 913 "The south-east corner is [format %.1f $corner_width] um wide, below 150 um for the clock entry."
}

# HOLD BANDS
# Global placement fills the band in front of the pins, beyond the row keep-out, to half density
# at most, so that the capture registers sit by the pins and the SRAM input hold buffers (about
# 260 inputs, two dlygate4sd3_1 each at the slow corner) still find room there after repair.
set ::fbc(hold_band) 25.0
set ::fbc(hold_band_density) 50.0
foreach inst [list $history $spectrum_b $pattern] {
  hold_band_beside $inst bottom
}
foreach inst [list $tap_a $tap_b $spectrum_a] {
  hold_band_beside $inst top
}
