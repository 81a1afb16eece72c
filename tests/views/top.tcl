# Usage: sta -exit tests/views/top.tcl, with VIEWS, CORNER, TOP (Verilog) and SDC in the environment.
set views $::env(VIEWS)
set corner $::env(CORNER)
set cells [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# TOP WITH THE BLOCK AS ONE CELL
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
read_liberty $views/fbc_$corner.lib
read_verilog $::env(TOP)
link_design fbc_top
read_sdc $::env(SDC)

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
