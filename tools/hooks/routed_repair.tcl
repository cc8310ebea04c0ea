# Timing repair on the routed wires
# Runs after detailed routing, antenna repair included. The router's own repair
# extracts the routed metal, repairs setup, hold and limits, routes the touched
# nets again and takes back a round that makes things worse.

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Aim above zero, since sign-off extracts with another engine and takes port budgets from its own reference register
repair_routed_timing \
    -rounds $::env(ROUTED_REPAIR_ROUNDS) \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

report_worst_slack -max
report_worst_slack -min
