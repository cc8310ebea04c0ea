# Top logic groups

# Registers of each group, by instance name
# Synthesis flattens the top, so only registers and clock gates keep their
# module's name. The logic of a group is found from them by connectivity.
set ::top_group_patterns {
    link            {g_link*}
    crossbar        {u_crossbar.*}
    fence           {u_ingress_fence.*}
    lane_west       {u_lane_pipe.g_west* u_lane_pipe.west_valid*}
    lane_middle     {u_lane_pipe.g_middle* u_lane_pipe.middle_valid*}
    top_regs        {u_top_regs.*}
    budget          {u_activate_budget.*}
    register_access {u_register_access.*}
    bus             {u_ahb_slave.* u_bus_reset_sync.*}
    reset           {u_reset_sync.* top_reset_n* partition_reset_n* partitions_live*}
}

# Groups of each island
# The link column also takes the link ports' buffers. Every other island is a
# placement region that holds its groups and keeps out all other logic.
set ::top_island_groups {
    link_column {link}
    crossbar    {crossbar fence lane_west}
    midpoint    {lane_middle top_regs register_access}
    budget      {budget reset}
    bus         {bus}
}

# Partition inputs by the group that drives them
set ::top_group_partition_pins {
    lane_*          lane
    act_grant*      budget
    budget_expire   budget
    reg_*           register_access
    ingress_flushed* fence
    reset_n         reset
}

proc top_is_register {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC_DFF)} [$master getName]]
}

# Name the group of a register, or return an empty string
proc top_register_group {name} {
    foreach {group patterns} $::top_group_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# Collect the cells of every group: its registers and the logic in front of them
# The logic is traced back from the registers' data and enable pins, from the
# partition and FIFO pins that a group feeds, and from the output ports, and
# stops at registers, blocks and ports. A cell in front of two groups goes to
# the nearer one. Returns a dict of group to instance list, with 'other' for
# cells that no group reaches (port buffers and the host and TSV paths).
proc top_group_cells {} {
    set block [ord::get_db_block]
    set owner [dict create]
    set queue {}

    # Seed the search at the registers and the block inputs
    set unnamed 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            set is_partition [expr {[$master getName] eq $::env(PARTITION_NAME)}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set group link
                if {$is_partition} {
                    set group ""
                    set pin [[$iterm getMTerm] getName]
                    foreach {pattern pin_group} $::top_group_partition_pins {
                        if {[string match $pattern $pin]} {
                            set group $pin_group
                            break
                        }
                    }
                    if {$group eq "lane"} {
                        set group [expr {[$inst getName] in {u_partition0 u_partition1} ? "lane_west" : "lane_middle"}]
                    }
                }
                if {$group ne ""} {
                    lappend queue [list $group $iterm]
                }
            }
            continue
        }
        if {![top_is_register $master]} {
            continue
        }
        set group [top_register_group [$inst getName]]
        if {$group eq ""} {
            incr unnamed
            continue
        }
        dict set owner [$inst getName] $group
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend queue [list $group $iterm]
            }
        }
    }
    if {$unnamed > 0} {
        puts "top_groups: $unnamed registers belong to no group"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            continue
        }
        set name [$bterm getName]
        if {[string match link_ready* $name]} {
            set group link
        } elseif {[string match ahb_* $name]} {
            set group bus
        } else {
            continue
        }
        set net [$bterm getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend queue [list $group $iterm]
                }
            }
        }
    }

    # Walk back through the logic, breadth first
    for {set head 0} {$head < [llength $queue]} {incr head} {
        lassign [lindex $queue $head] group iterm
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $owner $name] || [[$inst getMaster] getType] eq "BLOCK" \
                    || [top_is_register [$inst getMaster]]} {
                continue
            }
            dict set owner $name $group
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend queue [list $group $input]
                }
            }
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lappend queue [list $group $driver]
            }
        }
    }

    # List the cells of each group
    set cells [dict create]
    foreach {group patterns} $::top_group_patterns {
        dict set cells $group {}
    }
    dict set cells other {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set name [$inst getName]
        set group [expr {[dict exists $owner $name] ? [dict get $owner $name] : "other"}]
        dict lappend cells $group $inst
    }
    return $cells
}

# Area of a cell in um2, a flop at the size of the scan twin it will become
proc top_cell_area {inst} {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavour]} {
        set twin [[ord::get_db] findMaster "SDF${edge}${drive}_ASAP7_75t_${flavour}"]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

proc top_cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [top_cell_area $inst]}]
    }
    return $area
}
