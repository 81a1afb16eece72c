source flow/sram_clocks.tcl

# TIMING REPAIR
# Port budgets count from the mean arrival of the built tree, so the constraints are read again
# before any repair.
set ::clock_tree_built 1
source $::env(FBC_SDC)
estimate_parasitics -placement
repair_timing_helper

# The hold cells in front of the SRAM inputs drive them slowly (0.71 ns against 0.595 ns at the
# slow corner in route-1), so slew and load are repaired once more after them.
repair_design_helper
detailed_placement
check_placement -verbose
