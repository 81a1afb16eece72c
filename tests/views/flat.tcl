# Usage: sta -exit tests/views/flat.tcl, with VIEWS, CORNER and REFERENCE (the SDC's reference pin).
set views $::env(VIEWS)
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macros [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# FLAT BLOCK
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$macros.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_$macros.lib
read_verilog $views/fbc_without_fill.v
link_design fbc
read_sdc $views/fbc_func.sdc
read_spef $views/fbc_$corner.spef
puts "slack setup [format %.6f [worst_slack -max]]"

# REFERENCE ARRIVAL
# The port budgets count from the clock's rise at the reference pin, early for hold and late for
# setup, with the board driver on clk included.
set vertex [lindex [[get_pins $::env(REFERENCE)] vertices] 0]
foreach side {min max} {
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop)*" [$path tag]]} {
      puts "reference $side [format %.6f [expr {[$path arrival] * 1e9}]]"
    }
  }
  $paths finish
}

# PORTS
proc worst {side args} {
  set slack ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "-" : [format %.6f $slack]}]
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    puts "port $name input [worst max -from $port] [worst min -from $port]"
  } elseif {$direction eq "output"} {
    puts "port $name output [worst max -to $port] [worst min -to $port]"
  }
}
