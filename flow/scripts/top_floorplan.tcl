# Top floorplan

# Place the partitions and macros first, since the command pins line up with theirs
set here [file dirname [info script]]
source $here/top_macros.tcl
source $here/top_pins.tcl

# Keep rows only on the islands of the top logic
if {$::env(TOP_ROWS) eq "islands"} {
    source $here/top_islands.tcl
}
