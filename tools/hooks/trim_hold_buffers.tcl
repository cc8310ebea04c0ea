# Hold buffer trim on the routed ports' paths

# Find the hold buffers on the port paths that routing has left with hold to spare
# Hold repair after the clock tree pads paths for clock and wire delays that
# the routed design no longer has. On a port's path the surplus costs the
# other level its setup, since it reads this level's views or pins. A hold
# buffer in the chain of buffers on a port's net, through which every path
# keeps at least HOLD_TRIM_ABOVE of hold, is taken out, and hold repair then
# pads again to HOLD_TRIM_MARGIN what needs it. The slacks are read on the
# routed wires.
set trim_above $::env(HOLD_TRIM_ABOVE)
set trim_margin $::env(HOLD_TRIM_MARGIN)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

# Walk the chains of buffers from each input port and back from each output port
set block [ord::get_db_block]
proc buffer_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc buffer_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc is_buffer_inst {inst} {
    set cell [get_cells -quiet [$inst getName]]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}
set chain_buffers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [is_buffer_inst $inst] && ![dict exists $chain_buffers [$inst getName]]} {
                    dict set chain_buffers [$inst getName] 1
                    lappend nets [buffer_output_net $inst]
                }
            }
        } else {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] && [is_buffer_inst $inst] && ![dict exists $chain_buffers [$inst getName]]} {
                    dict set chain_buffers [$inst getName] 1
                    set input [buffer_input_net $inst]
                    if {$input ne "NULL" && [llength [$input getITerms]] == 2} {
                        lappend nets $input
                    }
                }
            }
        }
    }
}

# Keep the hold buffers among them with hold to spare, on a path of their own
# A buffer whose input and output nets each have one load serves one path, so
# padding that path again cannot land on a net that other paths share.
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
set names {}
foreach name [dict keys $chain_buffers] {
    if {![string match hold* $name]} {
        continue
    }
    set inst [$block findInst $name]
    if {[sink_count [buffer_input_net $inst]] != 1 || [sink_count [buffer_output_net $inst]] != 1} {
        continue
    }
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set hold [get_property $output slack_min]
    if {$hold ne "" && $hold ne "INF" && $hold >= $trim_above} {
        lappend names $name
    }
}
puts "trim_hold_buffers: [llength $names] of [dict size $chain_buffers] buffers on port paths are hold buffers with at least $trim_above ps of hold"

# Take them out, pad hold again and route the changed nets
# Hold repair acts on every end under its margin, so the margin stays under
# the worst hold that the routed design holds now, and the trimmed paths are
# the only ones padded. It stays at 0 or above, so that an end that misses
# hold is padded too.
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set pad_margin [expr {max(0.0, min($trim_margin, floor($worst_hold)))}]
puts "trim_hold_buffers: hold padded again to $pad_margin ps, under the routed worst of [format %.1f $worst_hold] ps"
if {[llength $names] > 0} {
    follow_edits
    remove_buffers {*}$names
    repair_timing -hold -hold_margin $pad_margin
    set result [follow_edits -detailed -extract_args [list -exact -ext_model_file $::env(RCX_RULES)]]
    puts "trim_hold_buffers: $result"
}
