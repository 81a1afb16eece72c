# Usage: openroad -exit scripts/placed_timing.tcl with DB, MODE (func or shift) and OUT in the environment.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# LIBRARIES AND DATABASE
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(DB)

# CONSTRAINTS AND WIRES
read_sdc constraints/fbc.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# REPORTS
set out $::env(OUT)
report_worst_slack -max > $out.wns
report_tns > $out.tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $out.paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical
puts "[sta::worst_slack -max] [sta::total_negative_slack -max]"
