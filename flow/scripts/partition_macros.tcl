# Queue macro columns

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the queue macros, two to a pseudo-channel
# Sorting by name keeps the even and odd macro of each pseudo-channel together,
# and the pseudo-channels in order.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MACRO_NAME)} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 16} {
    error "partition_macros: expected 16 $::env(MACRO_NAME) macros, found [llength $macros]"
}

# Stack each half in a column at the core edge, pins facing inward
# The macro's pins lie on its west side, so the west column is mirrored.
set master [[$block findInst [lindex $macros 0]] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set gap $::env(MACRO_GAP)
set column_height [expr {8 * $height + 7 * $gap}]
set bottom [expr {$core_bottom + ($core_top - $core_bottom - $column_height) / 2}]
set bottom [expr {round($bottom / 0.27) * 0.27}]
foreach {column x orientation} [list 0 $core_left MY 1 [expr {$core_right - $width}] R0] {
    for {set row 0} {$row < 8} {incr row} {
        set name [lindex $macros [expr {8 * $column + $row}]]
        set y [expr {$bottom + $row * ($height + $gap)}]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
}
puts "partition_macros: 16 macros in two columns of [format %.2f $column_height] um from y [format %.2f $bottom]"
