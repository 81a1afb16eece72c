source flow/sram_clocks.tcl

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before any repair.
set ::clock_tree_built 1
source $::env(FBC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
