# Top row islands

set block [ord::get_db_block]
source [file join [file dirname [info script]] top_groups.tcl]

# Find the partitions, the FIFO stack and the keep-out
set partition_boxes {}
set fifo_right 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $::env(PARTITION_NAME)} {
        lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    } elseif {$master eq $::env(MACRO_NAME)} {
        set fifo_right [expr {max($fifo_right, [ord::dbu_to_microns [$box xMax]])}]
    }
}
set partition_boxes [lsort -real -index 0 $partition_boxes]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die [$block getDieArea]
set die_centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
lassign $::env(KEEPOUT_AREA) keepout_left keepout_bottom keepout_right keepout_top
set keepout_centre [expr {($keepout_left + $keepout_right) / 2}]
set first_row [lindex [$block getRows] 0]
set row_height [ord::dbu_to_microns [[$first_row getSite] getHeight]]
set site_width [ord::dbu_to_microns [[$first_row getSite] getWidth]]

# Cut the rows around the blocks now
# The tap step makes the same cut, and the islands must be sized on the rows
# that it leaves.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Bands of the strip
set strip_top [lindex $partition_boxes 0 1]
set foot_top [expr {$core_bottom + $::env(TOP_FOOT_ROWS) * $row_height}]
set north_bottom [expr {$core_top - $::env(TOP_NORTH_ROWS) * $row_height}]

# Sum the cells of each group
set group_cells [top_group_cells]
set group_area [dict create]
dict for {group insts} $group_cells {
    dict set group_area $group [top_cells_area $insts]
}

# Count the buffers of the link ports, which stand in the link column
# Placement puts a buffer of about the size of BUFx2 on each port.
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set link_ports 0
foreach bterm [$block getBTerms] {
    if {[string match link_* [$bterm getName]]} {
        incr link_ports
    }
}
dict set group_area link_ports [expr {$link_ports * $buffer_area}]

# Note each row's box once, in microns
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Row area inside a box, counting the rows that lie wholly within its height
proc row_area {rows box} {
    lassign $box left bottom right top
    set area 0.0
    foreach row $rows {
        lassign $row row_left row_bottom row_right row_top
        if {$row_bottom < $bottom - 1e-6 || $row_top > $top + 1e-6} {
            continue
        }
        set width [expr {min($right, $row_right) - max($left, $row_left)}]
        if {$width > 0} {
            set area [expr {$area + $width * ($row_top - $row_bottom)}]
        }
    }
    return $area
}

# Widen a box from its anchor until its rows take the area asked for
# 'east' moves the right edge, 'west' the left one, and 'both' the two edges
# about the box's centre, by up to 'reach' microns. Edges stay on the site grid
# from 'origin'.
proc widen {rows box direction need reach origin site_width} {
    set low 0.0
    set high $reach
    for {set step 0} {$step < 24} {incr step} {
        set middle [expr {($low + $high) / 2}]
        if {[row_area $rows [widened $box $direction $middle]] >= $need} {
            set high $middle
        } else {
            set low $middle
        }
    }
    if {[row_area $rows [widened $box $direction $high]] < $need} {
        error "top_islands: no room for [format %.1f $need] um2 of rows beside [join $box { }]"
    }
    lassign [widened $box $direction $high] left bottom right top
    set left [expr {$origin + floor(($left - $origin) / $site_width + 1e-6) * $site_width}]
    set right [expr {$origin + ceil(($right - $origin) / $site_width - 1e-6) * $site_width}]
    return [list $left $bottom $right $top]
}
proc widened {box direction amount} {
    lassign $box left bottom right top
    switch $direction {
        east { set right [expr {$right + $amount}] }
        west { set left [expr {$left - $amount}] }
        both {
            set left [expr {$left - $amount / 2}]
            set right [expr {$right + $amount / 2}]
        }
    }
    return [list $left $bottom $right $top]
}

# Size the islands, west to east
# An island's rows hold its groups at the fill TOP_ISLAND_FILL. The link column
# grows east from the FIFO stack, and the crossbar's island grows east from the
# link column along the strip. The lane midpoint with the register file, the
# activate budget and the bus slave sit on the strip at the die's centre, under
# the keep-out and at the east pins.
set island_groups $::top_island_groups
dict lappend island_groups link_column link_ports
set need [dict create]
dict for {name groups} $island_groups {
    set area 0.0
    foreach group $groups {
        set area [expr {$area + [dict get $group_area $group]}]
    }
    dict set need $name [expr {$area / $::env(TOP_ISLAND_FILL)}]
}
set fifo_edge [expr {$fifo_right + $::env(MACRO_ROWS_HALO_X)}]
set islands [dict create]
dict set islands link_column [widen $rows [list $core_left $core_bottom $fifo_edge $core_top] east \
    [dict get $need link_column] [expr {[lindex $partition_boxes 0 0] - $fifo_edge}] $core_left $site_width]
set crossbar_left [lindex [dict get $islands link_column] 2]
dict set islands crossbar [widen $rows [list $crossbar_left $foot_top $crossbar_left $strip_top] east \
    [dict get $need crossbar] [expr {$die_centre - $crossbar_left}] $core_left $site_width]
dict set islands midpoint [widen $rows [list $die_centre $foot_top $die_centre $strip_top] both \
    [dict get $need midpoint] [expr {$core_right - $die_centre}] $core_left $site_width]
dict set islands budget [widen $rows [list $keepout_centre $foot_top $keepout_centre $strip_top] both \
    [dict get $need budget] [expr {$keepout_right - $keepout_left}] $core_left $site_width]
dict set islands bus [widen $rows [list $core_right $foot_top $core_right $strip_top] west \
    [dict get $need bus] [expr {$core_right - $keepout_right}] $core_left $site_width]

# Add the port buffer rows along the south and north edges
dict set islands foot [list $core_left $core_bottom $core_right $foot_top]
dict set islands north [list $core_left $north_bottom $core_right $core_top]

# Keep only the rows inside the islands
# Each row keeps the parts that the islands cover, on its own site grid, and
# parts that touch become one row.
set kept_rows 0
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_left [$bounds xMin]
    set row_right [$bounds xMax]
    set row_bottom [$bounds yMin]
    set row_top [$bounds yMax]
    set site [$row getSite]
    set step [$site getWidth]
    set spans {}
    dict for {name box} $islands {
        lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top
        if {$row_bottom < $bottom || $row_top > $top || $right <= $row_left || $left >= $row_right} {
            continue
        }
        set start [expr {$row_left + max(0, int(ceil(double($left - $row_left) / $step))) * $step}]
        set end [expr {$row_left + int(floor(double(min($right, $row_right) - $row_left) / $step)) * $step}]
        if {$end > $start} {
            lappend spans [list $start $end]
        }
    }
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span start end
        if {[llength $merged] > 0 && $start <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($end, [lindex $merged end 1])}]
        } else {
            lappend merged $span
        }
    }
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $merged {
        lassign $span start end
        odb::dbRow_create $block ${name}_island$piece $site $start $row_bottom $orient HORIZONTAL \
            [expr {($end - $start) / $step}] $step
        incr piece
        incr kept_rows
    }
}

# Make each island on the strip a placement region
# Its cells join it once the scan flops stand, in the tap step.
dict for {name box} $islands {
    if {$name in {link_column foot north}} {
        continue
    }
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
}

# Report each island
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}
dict for {name box} $islands {
    set area [row_area $rows $box]
    set line [format "top_islands: %-12s %s, %7.1f um2 of rows" $name \
        [join [lmap value $box {format %.3f $value}] " "] $area]
    if {[dict exists $island_groups $name]} {
        set cells 0.0
        foreach group [dict get $island_groups $name] {
            set cells [expr {$cells + [dict get $group_area $group]}]
        }
        append line [format ", %6.1f um2 of cells (%s), %.0f%%" $cells [join [dict get $island_groups $name] " "] \
            [expr {100 * $cells / $area}]]
    }
    puts $line
}
puts [format "top_islands: %.1f um2 of rows in %d rows, %.1f um2 of cells outside the groups" \
    [row_area $rows [list $core_left $core_bottom $core_right $core_top]] $kept_rows [dict get $group_area other]]
