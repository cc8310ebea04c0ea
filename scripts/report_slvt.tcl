# Flavour share, utilization and channels

# Open the stage
set stage $::env(LAYOUT_ODB)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
proc um {value} {
    return [ord::dbu_to_microns $value]
}
puts "report_slvt: [$block getName], $stage"

# Count standard cells by flavour, leaving out taps and fillers
set counts [dict create R 0 L 0 SL 0]
set total 0
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set type [$master getType]
    if {$type eq "BLOCK"} {
        if {[string match fake* [$master getName]]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set block_area [expr {$block_area + $area}]
        }
        continue
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} {
        continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr counts $flavour
        incr total
    }
}
if {$total == 0} {
    error "report_slvt: no standard cells in $stage"
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]

# Measure the utilization
# A partition counts against its core, the top against its rows and FIFO macros.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$block_area > 0} {
    set room $macro_area
    foreach row [$block getRows] {
        set box [$row getBBox]
        set room [expr {$room + [um [$box dx]] * [um [$box dy]]}]
    }
} else {
    set room $core_area
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $room}]

puts [format "%-24s %12s" figure value]
puts [format "%-24s %12d" cells $total]
foreach flavour {R L SL} name {RVT LVT SLVT} {
    puts [format "%-24s %12s" "${name}_cells" "[dict get $counts $flavour] ([format %.1f [expr {100.0 * [dict get $counts $flavour] / $total}]]%)"]
}
puts [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts [format "%-24s %12.1f" macro_area_um2 $macro_area]
puts [format "%-24s %12.1f" core_area_um2 $core_area]
puts [format "%-24s %12.1f" room_um2 $room]
puts [format "%-24s %12.1f" utilization_pct $utilization]

# Measure the channels between side-by-side macros and blocks
# Two neighbours face each other where they overlap in y; the gap between them
# is the channel.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set boxes [lsort -integer -index 1 $boxes]
puts [format "%-40s %-40s %10s" west east channel_um]
foreach west $boxes {
    lassign $west west_name x0 y0 x1 y1
    set nearest ""
    foreach east $boxes {
        lassign $east east_name u0 v0 u1 v1
        if {$u0 < $x1 || $v0 >= $y1 || $v1 <= $y0} {
            continue
        }
        if {$nearest eq "" || $u0 < [lindex $nearest 1]} {
            set nearest $east
        }
    }
    if {$nearest ne ""} {
        puts [format "%-40s %-40s %10.2f" $west_name [lindex $nearest 0] [um [expr {[lindex $nearest 1] - $x1}]]]
    }
}

# Hold the flavour share to the cap
set cap $::env(SLVT_CAP_PCT)
puts [format "report_slvt: SLVT %.1f%% of %d cells, cap %.1f%%" $slvt_share $total $cap]
if {$slvt_share > $cap} {
    puts "report_slvt: FAIL SLVT share over the cap"
    exit 1
}
