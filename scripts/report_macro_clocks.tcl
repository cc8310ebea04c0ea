# Macro clock pins and their paths at a stage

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
} elseif {$stage_number >= 5} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set out $::env(REPORTS_DIR)/macro_clocks_$stage.rpt
set channel [open $out w]
proc say {line} {
    global channel
    puts $line
    puts $channel $line
}
# Path slacks come in seconds, properties in the constraints' unit
proc ps {time} {
    return [format "%.1f" [sta::time_sta_ui $time]]
}

# Find the macros and the cells that drive their clock pins
set block [ord::get_db_block]
set macro_name $::env(MACRO_NAME)
set macro_pins {}
set gate_enables {}
say [format "report_macro_clocks: %s, %s" $::env(DESIGN_NAME) $stage]
say [format "%-44s %-22s %9s %9s %8s %8s" pin "gate and tree cells" late_ps early_ps slew_ps gate_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] ne $macro_name} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $pin_name]
        lappend macro_pins $pin
        # Walk back through the tree's buffers to the gate or the root
        set chain {}
        set distance 0.0
        set net [$iterm getNet]
        lassign [$iterm getAvgXY] found px py
        while {$net ne "NULL"} {
            set driver_term ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver_term $other
                }
            }
            if {$driver_term eq ""} {
                break
            }
            set driver [$driver_term getInst]
            set driver_name [[$driver getMaster] getName]
            set chain [linsert $chain 0 [string map {_ASAP7_75t_R {} _ASAP7_75t_L {} _ASAP7_75t_SL {}} $driver_name]]
            if {[string match ICG* $driver_name]} {
                lappend gate_enables [get_pins "[$driver getName]/ENA"]
                lassign [$driver_term getAvgXY] found dx dy
                set distance [expr {(abs($dx - $px) + abs($dy - $py)) / double([$block getDbUnitsPerMicron])}]
                break
            }
            if {![regexp {^(BUF|INV|HB)} $driver_name] || [llength $chain] > 4} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        set driver_name [join $chain ">"]
        say [format "%-44s %-22s %9s %9s %8s %8.1f" $pin_name $driver_name \
            [format %.1f [get_property $pin arrival_max_rise]] [format %.1f [get_property $pin arrival_min_rise]] \
            [format %.1f [get_property $pin slew_max_rise]] $distance]
    }
}

# Compare the macro pins' arrival with that of the registers
set late {}
foreach pin $macro_pins {
    lappend late [get_property $pin arrival_max_rise]
}
set register_late {}
foreach pin [all_registers -clock_pins] {
    if {[lsearch -exact $macro_pins $pin] >= 0} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend register_late $arrival
    }
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
say [format "report_macro_clocks: %d macro clock pins, late arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [mean $late]]
say [format "report_macro_clocks: %d register clock pins, late arrival %.1f to %.1f ps, mean %.1f ps" \
    [llength $register_late] [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late] [mean $register_late]]

# Report the worst path of each kind at each corner
proc worst {title delay corner args} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        say [format "report_macro_clocks: %-34s %-5s %s none" $title $corner $delay]
        return
    }
    set path [lindex $paths 0]
    say [format "report_macro_clocks: %-34s %-5s %s %7s ps  %s -> %s" $title $corner $delay [ps [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
set read_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_name"] -filter "name =~ rdata_out*"]
set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_name"] -filter "direction == input && is_clock == 0"]
foreach corner {slow fast} {
    set delay [expr {$corner eq "slow" ? "max" : "min"}]
    worst "macro read data" $delay $corner -through $read_data
    worst "macro inputs" $delay $corner -to $macro_inputs
    if {[llength $gate_enables] > 0} {
        worst "macro clock gate enables" $delay $corner -to $gate_enables
    }
    worst "any path" $delay $corner
}
say [format "report_macro_clocks: %d cells" [llength [$block getInsts]]]
close $channel
puts "report_macro_clocks: report in $out"
