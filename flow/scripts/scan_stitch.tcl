# Scan chain stitching by location

set block [ord::get_db_block]

# Find the flops of the clocks that have a chain of their own
# SCAN_CLOCK_CHAINS names them. They take the last chains, one each, so the
# shared chains never cross into their clocks.
set clock_chains {}
if {[info exists ::env(SCAN_CLOCK_CHAINS)]} {
    set clock_chains $::env(SCAN_CLOCK_CHAINS)
}
set owner [dict create]
foreach clock $clock_chains {
    foreach cell [all_registers -clock $clock -cells] {
        dict set owner [[sta::sta_to_db_inst $cell] getName] $clock
    }
}

# Refuse a flop that another clock reaches too
if {[dict size $owner] > 0} {
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        if {$clock_name in $clock_chains} {
            continue
        }
        foreach cell [all_registers -clock $clock_name -cells] {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {[dict exists $owner $name]} {
                error "scan_stitch: $name is clocked by [dict get $owner $name] and by $clock_name"
            }
        }
    }
}

# Collect the scan flops with their places
set shared_flops {}
set clock_flops [dict create]
foreach clock $clock_chains {
    dict set clock_flops $clock {}
}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set flop [list $inst $x $y]
        if {[dict exists $owner [$inst getName]]} {
            dict lappend clock_flops [dict get $owner [$inst getName]] $flop
        } else {
            lappend shared_flops $flop
        }
    }
}
set chain_count $::env(SCAN_CHAINS)
set shared_count [expr {$chain_count - [llength $clock_chains]}]
if {$shared_count < 1 || [llength $shared_flops] < $shared_count} {
    error "scan_stitch: [llength $shared_flops] scan flops for $shared_count shared chains"
}
dict for {clock group} $clock_flops {
    if {[llength $group] < 2} {
        error "scan_stitch: [llength $group] scan flops on clock $clock"
    }
}

# Order a group of flops up its west half and back down its east half
# Both ends of the chain then lie near the group's south edge.
proc up_and_down {group} {
    set group [lsort -integer -index 1 $group]
    set half [expr {[llength $group] / 2}]
    set up [lsort -integer -index 2 [lrange $group 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $group $half end]]
    return [lmap flop [concat $up $down] {lindex $flop 0}]
}

# Split the shared flops west to east into one strip a chain
set shared_flops [lsort -integer -index 1 $shared_flops]
set per_chain [expr {double([llength $shared_flops]) / $shared_count}]
set chains {}
for {set chain 0} {$chain < $shared_count} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    lappend chains [up_and_down [lrange $shared_flops $first $last]]
}

# Give each own clock its whole group as one chain
foreach clock $clock_chains {
    lappend chains [up_and_down [dict get $clock_flops $clock]]
}

# Keep a synchronizer's first stage and a flop that drives a port off a chain's end
proc ends_badly {inst} {
    if {[regexp $::env(SCAN_SYNC_PATTERN) [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm QN] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Give a pin's net, making one where the pin has none
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Remove a tie cell that a scan output was held by, with its net
proc drop_tie {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

# Find each chain's head and tail
# In a partition, chain k runs from scan_in[k] to scan_out[k]. At the top, the net
# that reaches scan_out[k] from a partition's chain becomes the head of a shared
# chain, and the top's own flops are put between it and the port. A chain of an
# own clock always starts at its scan_in port.
set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
        error "scan_stitch: no port scan_out\[$chain\]"
    }
    set old_net [$output getNet]
    if {$::env(SCAN_THREAD) && $chain < $shared_count} {
        if {$old_net eq "NULL"} {
            error "scan_stitch: scan_out\[$chain\] is not wired to a partition's chain"
        }
        lappend heads $old_net
        $output disconnect

        # Rename the net, since a net that keeps the port's name is joined to the port by Verilog readers
        $old_net rename "scan_thread_$chain"
    } else {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL"} {
            error "scan_stitch: no port scan_in\[$chain\]"
        }
        set head [$input getNet]
        if {$head eq "NULL"} {
            set head [odb::dbNet_create $block "scan_in\[$chain\]"]
            $input connect $head
        }
        lappend heads $head
        if {$old_net ne "NULL"} {
            $output disconnect
            $old_net rename "scan_tie_$chain"
            drop_tie $old_net
        }
    }
    lappend tails $output
}

# Wire each chain, head to tail, and list it
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $listing "# Generated by flow/scripts/scan_stitch.tcl: chain, position, flop"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]
    for {set last [expr {[llength $order] - 1}]} {$last > 0 && [ends_badly [lindex $order $last]]} {incr last -1} {}
    if {$last == 0} {
        error "scan_stitch: chain $chain has no flop that may end it"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set previous [lindex $heads $chain]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [net_of $inst QN]
        puts $listing "$chain $position [$inst getName]"
        incr position
    }
    # Drive the port through a buffer, placed by the chain's last flop until legalization
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    [$buffer findITerm Y] connect $port_net
    [lindex $tails $chain] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    if {$chain < $shared_count} {
        puts "scan_stitch: chain $chain holds [llength $order] flops"
    } else {
        puts "scan_stitch: chain $chain holds [llength $order] flops of clock [lindex $clock_chains [expr {$chain - $shared_count}]]"
    }
}
close $listing
global_connect
