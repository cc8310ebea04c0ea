# Island placement regions

set block [ord::get_db_block]
source [file join [file dirname [info script]] top_groups.tcl]

# Put each island's groups into its region
# The scan flops stand only from the end of the floorplan step, so the cells
# are collected here. A region is a fence: the placer keeps every other cell
# out of its rows. Buffers that repair puts inside a region join it.
set group_cells [top_group_cells]
set regions [$block getRegions]
if {[llength $regions] == 0} {
    error "top_region: the floorplan left no island regions"
}
foreach region $regions {
    set name [$region getName]
    if {![dict exists $::top_island_groups $name]} {
        error "top_region: no groups for the region $name"
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    set area 0.0
    foreach group_name [dict get $::top_island_groups $name] {
        foreach inst [dict get $group_cells $group_name] {
            $group addInst $inst
            incr members
        }
        set area [expr {$area + [top_cells_area [dict get $group_cells $group_name]]}]
    }

    # Measure the rows inside the region, less their taps
    set box [lindex [$region getBoundaries] 0]
    set room 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]} {
            continue
        }
        set width [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
        if {$width > 0} {
            set room [expr {$room + [ord::dbu_to_microns $width] * [ord::dbu_to_microns [$row_box dy]]}]
        }
    }
    foreach inst [$block getInsts] {
        set inst_box [$inst getBBox]
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} \
                && [$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] \
                && [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
            set room [expr {$room - [ord::dbu_to_microns [$inst_box dx]] * [ord::dbu_to_microns [$inst_box dy]]}]
        }
    }
    puts [format "top_region: %-9s %5d cells, %6.1f um2 in %6.1f um2 of rows beside the taps (%.0f%%)" \
        $name $members $area $room [expr {100 * $area / $room}]]
}
