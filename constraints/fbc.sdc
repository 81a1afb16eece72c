# The flow reads this file without MODE, which keeps scan_en and test_mode free so that
# repair sees the shift paths as well as the functional ones.
set mode flow
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {flow func shift}} {
  error "fbc.sdc: unknown MODE $mode"
}

# CLOCK
if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 8.333
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# MODE PINS
if {$mode eq "func"} {
  # Functional operation holds both test inputs low.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$mode eq "shift"} {
  # Shift holds the chains open and bypasses the reset synchroniser.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set receive_ports [get_ports {rx_valid rx_tag[*] rx_type[*] rx_i[*] rx_q[*]}]
set output_ports [get_ports {out_valid out_tag[*] out_type[*] out_i[*] out_q[*]}]
set reference_ports [get_ports {ref_valid ref_tag[*] ref_type[*] ref_i[*] ref_q[*]}]
set alarm_ports [get_ports {alarm[*]}]
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set share [expr {0.3 * $period}]

# Shift runs every port at 30% of its own period.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $share $receive_ports
  set_output_delay {*}$outside -max $share $output_ports
  set_input_delay {*}$outside -max $share $reference_ports
  set_output_delay {*}$outside -max $share $alarm_ports
} else {
  set_input_delay {*}$outside -max 3.3 $receive_ports
  set_output_delay {*}$outside -max 3.75 $output_ports
  set_input_delay {*}$outside -max 4.2 $reference_ports
  set_output_delay {*}$outside -max 4.5 $alarm_ports
}
set_input_delay {*}$outside -min 0.0 $receive_ports
set_output_delay {*}$outside -min 0.0 $output_ports
set_input_delay {*}$outside -min 0.0 $reference_ports
set_output_delay {*}$outside -min 0.0 $alarm_ports

set_input_delay {*}$outside -max $share $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $share $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# RESET
# rst_n is asynchronous to clk and reaches only the first synchroniser stage and, through the
# test_mode bypass, every register's reset. It gets a bound instead of a capture edge, and no input
# delay that the bound would have to absorb.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
