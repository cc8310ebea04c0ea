# Timing repair on the routed wires
# Runs after detailed routing, antenna repair included. The router's own repair
# extracts the routed metal, repairs setup, hold and limits, routes the touched
# nets again and takes back a round that makes things worse.

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Aim above zero, since sign-off extracts with another engine and takes port budgets from its own reference register
set repair_args [list \
    -rounds $::env(ROUTED_REPAIR_ROUNDS) \
    -setup_margin $::env(ROUTED_SETUP_MARGIN) \
    -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]]
repair_routed_timing {*}$repair_args
report_worst_slack -max
report_worst_slack -min

# Trim the hold buffers that routing left with hold to spare, then repair again
if {[info exists ::env(HOLD_TRIM_ABOVE)] && $::env(HOLD_TRIM_ABOVE) ne ""} {
    source $::env(PROJECT_ROOT)/tools/hooks/trim_hold_buffers.tcl
    repair_routed_timing {*}$repair_args
    report_worst_slack -max
    report_worst_slack -min
}
