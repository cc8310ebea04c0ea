# Top rail ends at the keep-out

# Pull the rails' ends back from the keep-out's halo
# pdngen stops an M1 or M2 rail 18 nm short of the halo's obstruction, inside
# the end-of-line keep-out, which reaches 31 nm ahead of a line end, so each
# such end is cut back to 100 nm from it.
lassign $::env(KEEPOUT_AREA) keepout_left keepout_bottom keepout_right keepout_top
set halo $::env(KEEPOUT_HALO)
set halo_left [ord::microns_to_dbu [expr {$keepout_left - $halo}]]
set halo_right [ord::microns_to_dbu [expr {$keepout_right + $halo}]]
set halo_bottom [ord::microns_to_dbu [expr {$keepout_bottom - $halo}]]
set gap [ord::microns_to_dbu 0.1]
set block [ord::get_db_block]
set trimmed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M1 M2}} {
                continue
            }
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {$y2 < $halo_bottom} {
                continue
            }
            set new_x1 $x1
            set new_x2 $x2
            if {$x2 > $halo_left - $gap && $x2 <= $halo_left} {
                set new_x2 [expr {$halo_left - $gap}]
            }
            if {$x1 >= $halo_right && $x1 < $halo_right + $gap} {
                set new_x1 [expr {$halo_right + $gap}]
            }
            if {$new_x1 != $x1 || $new_x2 != $x2} {
                set layer [$box getTechLayer]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer $new_x1 $y1 $new_x2 $y2 $shape
                incr trimmed
            }
        }
    }
}
puts "top_rails: $trimmed rail ends cut back from the keep-out's halo"
