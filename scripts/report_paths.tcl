# Worst paths of a stage

# Load the stage with the flow's libraries, constraints and wire values
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_ODB)
lassign [find_sdc_file $stage.odb] stage_number sdc_file
load_design $stage.odb [file tail $sdc_file]
if {$stage_number >= 4} {
    set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/6_final.spef
if {$stage_number >= 6 && [file exists $spef]} {
    read_spef $spef
} elseif {$stage_number >= 5 && [string match 5_1* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
puts "report_paths: [current_design], $stage, constraints [file tail $sdc_file]"

# Summarize setup and hold over both corners
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "report_paths: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui $hold]]
report_design_area

# Write the worst paths by endpoint group and in full
set out $::env(REPORTS_DIR)/paths_$stage.rpt
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end > $out
report_checks -path_delay max -corner slow -group_path_count 8 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $out
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> $out

# Report the boundary and macro paths that the floorplan is built around
proc watch {title args} {
    global out
    set paths [find_timing_paths -path_delay max -corner slow {*}$args]
    if {[llength $paths] == 0} {
        puts "report_paths: $title: no path"
        return
    }
    puts [format "report_paths: %-32s setup slack %7.1f ps" $title [sta::time_sta_ui [[lindex $paths 0] slack]]]
    set channel [open $out a]
    puts $channel "\n# $title"
    close $channel
    report_checks -path_delay max -corner slow {*}$args -fields {fanout capacitance slew} -digits 1 >> $out
}
set macros [get_cells -quiet -filter "ref_name == $::env(MACRO_NAME)" *]
if {[current_design] eq "caracara_nmci"} {
    watch "activate request to grant" -to [get_pins u_partition*/act_grant*]
    watch "budget expiry" -through [get_pins u_partition*/budget_expire]
    watch "FIFO read data" -from $macros
    watch "partition credits" -through [get_pins u_partition*/credit_return*]
    watch "partition register read data" -through [get_pins u_partition*/reg_rdata*]
} else {
    watch "queue read data" -from $macros
    watch "activate request out" -to [get_ports act_request*]
    watch "activate grant in" -from [get_ports act_grant*]
}
puts "report_paths: paths in $out"
