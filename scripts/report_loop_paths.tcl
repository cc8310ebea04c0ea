# Issue loop paths of a stage

# Paths from one pseudo-channel's registers to the other pseudo-channel's state
# in the same channel can only cross through the slot arbiter's grant, so they
# are the issue loop through the grant. The worst paths to the window and
# write-buffer state from any start are listed beside them.

# Load the stage with the flow's libraries, constraints and wire values
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(LAYOUT_ODB)
lassign [find_sdc_file $stage.odb] stage_number sdc_file
load_design $stage.odb [file tail $sdc_file]
if {$stage_number >= 4} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts [format "report_loop_paths: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set out $::env(REPORTS_DIR)/loop_paths_$stage.rpt
close [open $out w]

# Sort the registers by channel and pseudo-channel
set state_names {valid entry bank_open row_hit row_unknown ready_granted ready_refused activate_wanted low_older oldest_age window_count held_ head_ write_turn}
foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {![regexp {^g_channel\[(\d)\]\.u_scheduler\.g_pc\[(\d)\]\.u_pc_scheduler\.(.*)$} $name -> c p rest]} {
        continue
    }
    lappend from($c,$p) $register
    set pin [get_pins -quiet -of_objects $register -filter "direction == input && name == D"]
    if {$pin eq ""} {
        continue
    }
    lappend any_state($c,$p) $pin
    foreach state $state_names {
        if {[string first $state $rest] == 0} {
            lappend window_state($c,$p) $pin
            lappend window_all $pin
            break
        }
    }
}

proc record {title paths} {
    global out
    set worst [lindex $paths 0]
    puts [format "report_loop_paths: %-40s %7.1f ps  %s -> %s" $title [sta::time_sta_ui [$worst slack]] \
        [get_full_name [$worst startpoint]] [get_full_name [$worst endpoint]]]
}

# Worst crossing path of each channel, to any state and to window or buffer state
set worst_cross {}
set worst_cross_window {}
for {set c 0} {$c < 4} {incr c} {
    for {set p 0} {$p < 2} {incr p} {
        set q [expr {1 - $p}]
        set paths [find_timing_paths -path_delay max -corner slow -from $from($c,$p) -to $any_state($c,$q) -group_path_count 1]
        lappend worst_cross [list [sta::time_sta_ui [[lindex $paths 0] slack]] $c $p any]
        record "cross c$c pc$p->pc$q any state" $paths
        set paths [find_timing_paths -path_delay max -corner slow -from $from($c,$p) -to $window_state($c,$q) -group_path_count 1]
        lappend worst_cross_window [list [sta::time_sta_ui [[lindex $paths 0] slack]] $c $p window]
        record "cross c$c pc$p->pc$q window/buffer" $paths
    }
}

# Write the worst of each kind in full
foreach kind {worst_cross worst_cross_window} {
    lassign [lindex [lsort -real -index 0 [set $kind]] 0] slack c p what
    set q [expr {1 - $p}]
    set channel [open $out a]
    puts $channel "\n# Issue loop through the grant, channel $c, pc $p to pc $q, $what state: $slack ps"
    close $channel
    set targets [expr {$what eq "any" ? $any_state($c,$q) : $window_state($c,$q)}]
    report_checks -path_delay max -corner slow -from $from($c,$p) -to $targets -group_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 >> $out
    puts [format "report_loop_paths: worst loop through the grant (%s state) %.1f ps, channel %d pc %d to pc %d" $what $slack $c $p $q]
}

# Worst paths to window and buffer state from any start
set paths [find_timing_paths -path_delay max -corner slow -to $window_all -group_path_count 6 -endpoint_path_count 1]
foreach path $paths {
    puts [format "report_loop_paths: to window/buffer %7.1f ps  %s -> %s" [sta::time_sta_ui [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set channel [open $out a]
puts $channel "\n# Worst path to a window or buffer register from any start"
close $channel
report_checks -path_delay max -corner slow -to $window_all -group_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $out
puts "report_loop_paths: paths in $out"
