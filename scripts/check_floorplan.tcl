# Floorplan and scan check

# Open the design: a stage of the flow, or a DEF with the flow's LEFs
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set stage [file tail $::env(CHECK_DEF)]
} else {
    set stage $::env(LAYOUT_ODB)
    read_db $::env(RESULTS_DIR)/$stage.odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
puts "check_floorplan: $design, $stage"

# Read the misses that signoff/pending lists for this design
# A row 'floorplan.DESIGN.ITEM  reason' turns the failure of that item into a
# listed miss, and fails if the item passes.
set listed {}
if {[info exists ::env(PROJECT_ROOT)]} {
    set pending_file [file join $::env(PROJECT_ROOT) signoff pending]
} else {
    set pending_file [file join [file dirname [info script]] .. signoff pending]
}
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "floorplan.$design.*" $key]} {
            dict set listed [string range $key [string length "floorplan.$design."] end] 0
        }
    }
    close $channel
}

set failures 0
proc fail {message {item ""}} {
    global failures listed
    if {$item ne "" && [dict exists $listed $item]} {
        puts "check_floorplan: listed miss $message (signoff/pending floorplan.[[ord::get_db_block] getName].$item)"
        dict set listed $item 1
        return
    }
    puts "check_floorplan: FAIL $message"
    incr failures
}
proc pass {message} {
    puts "check_floorplan: pass $message"
}
proc um {value} {
    return [ord::dbu_to_microns $value]
}
proc overlaps {box rect} {
    return [touches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $rect]
}
proc touches {box rect} {
    lassign $box x0 y0 x1 y1
    lassign $rect left bottom right top
    return [expr {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom}]
}

# List the shapes of a routed net as {layer x0 y0 x1 y1}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL"} {
            lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# Targets of each level
# Partition: every pin on the south edge but tsv_cmd, routing up to M6.
# Top: pins by interface, routing up to M7, and the TSV-field keep-out.
# Chains shift on ck but those that clock_chains gives another clock.
set levels {
    nmci_partition {
        utilization 62
        top_layer M6
        edges {tsv_cmd* north * south}
        chains 8
        clock_chains {}
    }
    caracara_nmci {
        utilization 64
        top_layer M7
        edges {host_cmd* south ck south tsv_cmd* north link_* west * east}
        chains 17
        clock_chains {16 hclk}
    }
}
if {![dict exists $levels $design]} {
    error "check_floorplan: no targets for $design"
}
set targets [dict get $levels $design]

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Find the keep-out and its halo
set keepout {}
if {[info exists ::env(KEEPOUT_AREA)] && $::env(KEEPOUT_AREA) ne ""} {
    lassign $::env(KEEPOUT_AREA) left bottom right top
    set halo $::env(KEEPOUT_HALO)
    set keepout [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
    set keepout [lmap value $keepout {ord::microns_to_dbu $value}]
} elseif {$design eq "caracara_nmci"} {
    fail "the flow's settings give no keep-out"
}

# Measure the utilization
# The partition counts its cells and macros against the core. The top counts
# its own cells and FIFO macros against its rows and those macros, since the
# partitions, the keep-out and the plain channels have no rows.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {[$master getType] eq "BLOCK"} {
        if {[$master getName] eq $::env(MACRO_NAME)} {
            set macro_area [expr {$macro_area + $area}]
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
if {$design eq "caracara_nmci"} {
    set room $macro_area
    foreach row [$block getRows] {
        set box [$row getBBox]
        set room [expr {$room + [um [$box dx]] * [um [$box dy]]}]
    }
} else {
    set room $core_area
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $room}]
set target [dict get $targets utilization]
set placed [expr {[string match {[3-6]_*} $stage]}]
set highest [expr {$target + ($placed ? 6 : 2)}]
if {$utilization < $target - 2 || $utilization > $highest} {
    fail [format "utilization %.1f%%, target %d%% (%d to %d%% at this stage)" $utilization $target [expr {$target - 2}] $highest] utilization
} else {
    pass [format "utilization %.1f%%, target %d%%" $utilization $target]
}

# Check that nothing lies in the keep-out or its halo
if {[llength $keepout] > 0} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keepout]} {
            lappend intruders "cell [$inst getName]"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[overlaps $box $keepout]} {
                    lappend intruders "pin [$bterm getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $keepout]} {
                    lappend intruders "supply [$net getName] on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
        foreach shape [wire_shapes $net] {
            if {[touches [lrange $shape 1 4] $keepout]} {
                lappend intruders "wire of [$net getName] on [lindex $shape 0]"
                break
            }
        }
    }
    if {[llength $intruders] > 0} {
        fail "[llength $intruders] objects in the keep-out or its halo, such as [lindex $intruders 0]"
    } else {
        pass "keep-out and halo empty"
    }
}

# Check the edge of every pin
set wrong {}
set edges [dict get $targets edges]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            break
        }
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set sides {}
        if {[$box yMin] == [$die yMin]} { lappend sides south }
        if {[$box yMax] == [$die yMax]} { lappend sides north }
        if {[$box xMin] == [$die xMin]} { lappend sides west }
        if {[$box xMax] == [$die xMax]} { lappend sides east }
        if {$edge ni $sides} {
            lappend wrong "$name on {$sides}, not $edge"
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name has no pin"
    }
}
if {[llength $wrong] > 0} {
    fail "[llength $wrong] pins off their edge, such as [lindex $wrong 0]"
} else {
    pass "every pin on its edge"
}

# Check that the clock enters at the centre of the south edge
set clock_pin [$block findBTerm ck]
if {$clock_pin ne "NULL"} {
    set box [[lindex [$clock_pin getBPins] 0] getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
    if {$offset > 0.1} {
        fail [format "ck lies %.0f%% of the width from the centre" [expr {100 * $offset}]]
    } else {
        pass "ck at the centre of the south edge"
    }
}

# Check that each macro's pins face the core's centre
# A macro whose signal pins lie along one side must turn that side inward.
set centre [expr {([$core xMin] + [$core xMax]) / 2.0}]
set turned_away {}
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set pin_left [$box xMax]
    set pin_right [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_left [expr {min($pin_left, [$pin_box xMin])}]
        set pin_right [expr {max($pin_right, [$pin_box xMax])}]
    }
    if {$pin_right - $pin_left > 0.2 * [$box dx]} {
        continue
    }
    incr macro_count
    set pins_east [expr {($pin_left + $pin_right) / 2.0 > ([$box xMin] + [$box xMax]) / 2.0}]
    set macro_east [expr {([$box xMin] + [$box xMax]) / 2.0 > $centre}]
    if {$pins_east == $macro_east} {
        lappend turned_away "[$inst getName] ([$inst getOrient])"
    }
}
if {[llength $turned_away] > 0} {
    fail "[llength $turned_away] of $macro_count macros face away from the logic, such as [lindex $turned_away 0]"
} else {
    pass "$macro_count macros face the logic"
}

# Check the routing layers
# Settings, pins and signal wires must stay at or below the level's top layer.
set top_layer [dict get $targets top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
if {[info exists ::env(MAX_ROUTING_LAYER)] && [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $top_level} {
    lappend high "the flow's MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "pin [$bterm getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach shape [wire_shapes $net] {
        if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_level} {
            lappend high "wire of [$net getName] on [lindex $shape 0]"
            break
        }
    }
}
if {[llength $high] > 0} {
    fail "[llength $high] signal objects above $top_layer, such as [lindex $high 0]"
} else {
    pass "signal routing at or below $top_layer"
}

# Check that the top crosses its partitions on M7 alone
# Wires may touch a partition's edge to reach its pins, so its box is taken
# 1 um smaller on every side.
if {$design eq "caracara_nmci"} {
    set inner {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(PARTITION_NAME)} {
            set box [$inst getBBox]
            set edge [ord::microns_to_dbu 1.0]
            lappend inner [list [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
                [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
        }
    }
    set crossing {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [wire_shapes $net] {
            if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] >= $top_level} {
                continue
            }
            foreach box $inner {
                if {[touches [lrange $shape 1 4] $box]} {
                    lappend crossing "[$net getName] on [lindex $shape 0]"
                    break
                }
            }
        }
    }
    if {[llength $crossing] > 0} {
        fail "[llength $crossing] wires cross a partition below $top_layer, such as [lindex $crossing 0]"
    } else {
        pass "partitions crossed on $top_layer alone"
    }
}

# Give the port that drives a clock pin through buffers, inverters and clock gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set ports [lmap term [$net getBTerms] {$term getName}]
            return [expr {[llength $ports] > 0 ? [lindex $ports 0] : "net [$net getName]"}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "an open pin"
}

# Trace the scan chains back from their outputs
# Chain k ends at scan_in[k]. At the top, a shared chain passes through two
# chains of a partition, from its scan_out pin back to its scan_in pin. Buffers
# and inverters that repair put on a chain are passed. The level's own flops
# on a chain must all take the chain's clock.
set chain_count [dict get $targets chains]
set visited [dict create]
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock ck
    if {[dict exists [dict get $targets clock_chains] $chain]} {
        set clock [dict get [dict get $targets clock_chains] $chain]
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_out\[$chain\] is not wired"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {"scan_in\[$chain\]" ni [lmap term [$net getBTerms] {$term getName}]} {
                lappend broken "chain $chain stops at net [$net getName], not at scan_in\[$chain\]"
            }
            break
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[[$inst getMaster] getType] eq "BLOCK" && [string match scan_out* $pin]} {
            set net [[$inst findITerm [string map {scan_out scan_in} $pin]] getNet]
        } elseif {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && $pin eq "QN"} {
            if {[dict exists $visited [$inst getName]]} {
                lappend broken "[$inst getName] is on two chains"
                break
            }
            dict set visited [$inst getName] 1
            if {$length == 0} {
                set last [$inst getName]
            }
            incr length
            set source [clock_source [$inst findITerm CLK]]
            if {$source ne $clock} {
                lappend broken "chain $chain of clock $clock holds [$inst getName], clocked from $source"
            }
            set net [[$inst findITerm SI] getNet]
        } else {
            lappend broken "chain $chain passes through [$inst getName]/$pin"
            break
        }
        if {$net eq "NULL"} {
            lappend broken "chain $chain ends on an open pin"
            break
        }
    }
    if {$last ne "" && [info exists ::env(SCAN_SYNC_PATTERN)] && [regexp $::env(SCAN_SYNC_PATTERN) $last]} {
        lappend broken "chain $chain ends on the synchronizer stage $last"
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[dict size $visited] != $scan_flops} {
    lappend broken "[expr {$scan_flops - [dict size $visited]}] of $scan_flops scan flops are on no chain"
}
if {[llength $broken] > 0} {
    fail "scan chains: [lindex $broken 0] ([llength $broken] faults)"
} else {
    pass "$chain_count scan chains hold all $scan_flops scan flops, each on its own clock"
}

# Check that scan_en reaches every scan flop through a buffer tree
# Inverters count in pairs, and an SE pin behind an odd number fails.
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    fail "scan_en is not wired"
} else {
    set queue [list [list [$enable_port getNet] 0]]
    set enabled 0
    set inverted 0
    set widest 0
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net parity
        set queue [lrange $queue 1 end]
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {[string match *INV* $master] ? 1 - $parity : $parity}]]
                }
            } elseif {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SE"} {
                if {$parity} {
                    incr inverted
                } else {
                    incr enabled
                }
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {$enabled != $scan_flops || $widest > 64} {
        fail "scan_en reaches $enabled of $scan_flops scan flops through buffers ($inverted inverted), the widest net has $widest loads"
    } else {
        pass "scan_en reaches all $scan_flops scan flops by a tree of nets of $widest loads at most"
    }
}

# Fail on listed misses that no longer fail
dict for {item used} $listed {
    if {!$used} {
        puts "check_floorplan: FAIL signoff/pending lists floorplan.$design.$item, which passes: remove the row"
        incr failures
    }
}

# End with the verdict
if {$failures > 0} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
