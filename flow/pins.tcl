proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc macro_box {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}\[./\]*" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  utl::error FLW 931 "No macro inside $wrapper."
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Pins keep 5 um clear of the macro corners.
set clearance 5.0

# WEST EDGE
# The receive link enters above the cancelled output, both between the two macro rows.
lassign [macro_box u_tap_a] - - - south_row_top
lassign [macro_box u_history] - north_row_bottom history_right -
set west_bottom [expr {$south_row_top + $clearance}]
set west_top [expr {$north_row_bottom - $clearance}]
set west_middle [expr {($west_bottom + $west_top) / 2}]
set_io_pin_constraint -region left:[format %.2f $west_middle]-[format %.2f $west_top] \
  -pin_names [port_names rx_valid rx_tag* rx_type* rx_i* rx_q*]
set_io_pin_constraint -region left:[format %.2f $west_bottom]-[format %.2f $west_middle] \
  -pin_names [port_names out_valid out_tag* out_type* out_i* out_q*]

# NORTH EDGE
lassign [macro_box u_spectrum_b] spectrum_b_left - - -
set_io_pin_constraint \
  -region top:[format %.2f [expr {$history_right + $clearance}]]-[format %.2f [expr {$spectrum_b_left - $clearance}]] \
  -pin_names [port_names ref_valid ref_tag* ref_type* ref_i* ref_q* alarm*]

# EAST EDGE
lassign [macro_box u_spectrum_a] - south_row_bottom - -
set_io_pin_constraint -region right:[format %.2f $south_row_bottom]-[format %.2f [expr {$south_row_bottom + 150.0}]] \
  -pin_names [port_names rst_n test_mode scan_en scan_in* scan_out*]

# CLOCK
# The clock enters on the south edge 20 um from the south-east corner, below the free corner.
set die_right [microns [[[ord::get_db_block] getDieArea] xMax]]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr {$die_right - 20.0}] 0.0] \
  -pin_size {0.4 2.0} -force_to_die_boundary
