# Timing repair after the clock tree

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
