# Top floorplan: partitions, link FIFOs and keep-out

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
lassign $::env(KEEPOUT_AREA) keepout_left keepout_bottom keepout_right keepout_top
set halo $::env(KEEPOUT_HALO)
set channel $::env(CHANNEL_WIDTH)

# Find the partitions and the link FIFO macros
set partitions {}
set fifos {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(PARTITION_NAME)} {
        lappend partitions [$inst getName]
    } elseif {$master eq $::env(MACRO_NAME)} {
        lappend fifos [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]
set fifos [lsort -dictionary $fifos]
if {[llength $partitions] != 4 || [llength $fifos] != 8} {
    error "top_macros: expected 4 partitions and 8 FIFO macros, found [llength $partitions] and [llength $fifos]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Place the partitions west to east on the south strip
# The first three stand apart by the plain channels, and the fourth east of the
# keep-out's halo.
# Positions keep to the site grid, rounding the channels down.
set site [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_bottom [expr {$core_bottom + $::env(STRIP_HEIGHT)}]
set row_top [expr {$row_bottom + $partition_height}]
set x [expr {$core_left + round($::env(LINK_WIDTH) / $site) * $site}]
set channel [expr {floor($channel / $site + 1e-6) * $site}]
set lefts {}
foreach name [lrange $partitions 0 2] {
    lappend lefts $x
    set x [expr {$x + $partition_width + $channel}]
}
set third_right [expr {[lindex $lefts 2] + $partition_width}]
lappend lefts [expr {ceil(($keepout_right + $halo + 1.08 - $core_left) / $site) * $site + $core_left}]
set east_margin [expr {$core_right - [lindex $lefts 3] - $partition_width}]
if {$third_right > $keepout_left - $halo || $east_margin < 0 || $row_top > $core_top} {
    error "top_macros: the partitions do not fit beside the keep-out"
}
foreach name $partitions left $lefts {
    place_macro -macro_name $name -location [list $left $row_bottom] -orientation R0
}
puts [format "top_macros: partitions %.2f x %.2f um from x %s, row %.2f to %.2f" \
    $partition_width $partition_height [join [lmap left $lefts {format %.2f $left}] ", "] $row_bottom $row_top]

# Stack the link FIFOs at the west edge, pins facing the crossbar
set fifo_master [[$block findInst [lindex $fifos 0]] getMaster]
set fifo_height [ord::dbu_to_microns [$fifo_master getHeight]]
set gap $::env(MACRO_GAP)
set stack_height [expr {8 * $fifo_height + 7 * $gap}]
set bottom [expr {round(($row_bottom + ($partition_height - $stack_height) / 2) / 0.27) * 0.27}]
foreach name $fifos {
    place_macro -macro_name $name -location [list $core_left $bottom] -orientation MY
    set bottom [expr {$bottom + $fifo_height + $gap}]
}

# Remove the rows inside a box, in microns, keeping the parts of each row outside it
# Without rows the box takes no cell, taps included.
proc clear_rows {left bottom right top} {
    set block [ord::get_db_block]
    set box [lmap value [list $left $bottom $right $top] {ord::microns_to_dbu $value}]
    lassign $box x0 y0 x1 y1
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMax] <= $x0 || [$bounds xMin] >= $x1 || [$bounds yMax] <= $y0 || [$bounds yMin] >= $y1} {
            continue
        }
        set site [$row getSite]
        set step [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set row_left [$bounds xMin]
        set row_right [$bounds xMax]
        set row_bottom [$bounds yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_left) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_left $row_bottom $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$row_left + int(ceil(double($x1 - $row_left) / $step)) * $step}]
        set east_sites [expr {($row_right - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_start $row_bottom $orient HORIZONTAL $east_sites $step
        }
    }
}

# Keep the keep-out and its halo free of cells and of routing on every layer
set outer [list [expr {$keepout_left - $halo}] [expr {$keepout_bottom - $halo}] \
    [expr {$keepout_right + $halo}] [expr {$keepout_top + $halo}]]
# Clear two rows below it and four sites to each side too. The rail that the
# rows below share with the halo's first row stops at the obstruction and would
# cut their cells off VSS, and a cell's pin against the obstruction breaks the
# end-of-line keep-out of M1 and M2.
clear_rows [expr {[lindex $outer 0] - 0.216}] [expr {[lindex $outer 1] - 0.54}] \
    [expr {[lindex $outer 2] + 0.216}] [lindex $outer 3]
set layers 0
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}[lmap value $outer {ord::microns_to_dbu $value}]
        incr layers
    }
}
puts "top_macros: keep-out [join $outer { }] closed on $layers layers"

# Keep the channels beside the partitions plain
for {set index 0} {$index < 2} {incr index} {
    set left [expr {[lindex $lefts $index] + $partition_width}]
    clear_rows $left $row_bottom [lindex $lefts [expr {$index + 1}]] $row_top
}
clear_rows $third_right [lindex $outer 1] [lindex $outer 0] $row_top
clear_rows [lindex $outer 2] [lindex $outer 1] [lindex $lefts 3] $row_top
clear_rows [expr {[lindex $lefts 3] + $partition_width}] $row_bottom $core_right $core_top
