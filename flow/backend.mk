# REPORTS
# Sign-off and the own checks report the figures, so the stock metrics are skipped.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters stay at 8 sinks.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
# Buffers 300 um apart on the trunk: at 100 um the paths held 14 to 15 buf_16 and the insertion
# delay reached 2.6 ns at the earliest register (run cts-1); at 300 um they hold 7 to 8.
export CTS_BUF_DISTANCE = 300
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
# SDC_FILE is unset by the time the tree is built, so the hook reads the path from here.
export FBC_SDC = constraints/fbc.sdc
# Hold repaired to 0.05 ns after the tree came out at -0.05 to -0.07 ns on the routed layout
# (run route-1), so the margin covers that loss.
export HOLD_SLACK_MARGIN = 0.15
# Setup is repaired 0.3 ns beyond the clock, for the metal fill that the GDS gets after the database
# is final: modelled as grounded shapes on route-5, it cost the worst path 0.41 ns at the slow corner.
export SETUP_SLACK_MARGIN = 0.3
# Routed wires loaded eight SRAM outputs beyond their 64 fF (up to 87.6 fF in route-1), so repair
# aims below the Liberty limits.
export CAP_MARGIN = 25
export SLEW_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_repair.tcl

# FINISH
# The platform's fill puts decap cells wherever they fit and fill cells in the rest. Placed after
# detailed routing, they passed the kit's DRC deck on route-1.

# ECO
# Last repair on the routed database (flow/eco.tcl), against its extracted parasitics
export ECO_SETUP_MARGIN = 0.02
export ECO_HOLD_MARGIN = 0.05
