# Partition pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Expand a bus into its bit names, lowest bit first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Spread ports evenly along a horizontal edge, west to east
proc spread_pins {ports y left right layer} {
    set count [llength $ports]
    set step [expr {($right - $left) / $count}]
    set x [expr {$left + $step / 2}]
    foreach port $ports {
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
            error "partition_pins: no port $port"
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    puts "partition_pins: [llength $ports] pins on $layer at y $y, [format %.3f $step] um apart"
}

# Order the south edge
# Host channels 0 and 1 lie under the west macro column and channels 2 and 3 under
# the east one. Lanes, credits and the register bus fill the middle, with the
# activate request and grant beside the clock at the centre.
set host_bits [bus_bits host_cmd 144]
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend scan_west "scan_in\[$chain\]" "scan_out\[$chain\]"
    lappend scan_east "scan_in\[[expr {$chain + 4}]\]" "scan_out\[[expr {$chain + 4}]\]"
}
set activate {}
for {set pc 0} {$pc < 8} {incr pc} {
    lappend activate "act_request\[$pc\]" "act_grant\[$pc\]"
}
set west_half [concat \
    [lrange $host_bits 0 71] \
    $scan_west \
    [bus_bits lane_valid 4] [bus_bits lane_pc 12] [bus_bits lane_entry 108] \
    [bus_bits credit_return 16] [bus_bits pc_accepting 8] [bus_bits ingress_flushed 8] \
    [lrange $activate 0 7] budget_expire]
set east_half [concat \
    reset_n scan_en [lrange $activate 8 15] \
    reg_request reg_write reg_timing [bus_bits reg_address 7] [bus_bits reg_wdata 32] \
    reg_response reg_error [bus_bits reg_rdata 32] \
    $scan_east \
    [lrange $host_bits 72 143]]

# Place the clock at the centre of the south edge, and the rest around it
set margin 2.0
set centre [expr {($die_left + $die_right) / 2}]
place_pin -pin_name ck -layer M5 -location [list $centre $die_bottom] -force_to_die_boundary
spread_pins $west_half $die_bottom [expr {$die_left + $margin}] [expr {$centre - 0.5}] M5
spread_pins $east_half $die_bottom [expr {$centre + 0.5}] [expr {$die_right - $margin}] M5

# Place the TSV commands on the north edge
spread_pins [bus_bits tsv_cmd 144] $die_top [expr {$die_left + $margin}] [expr {$die_right - $margin}] M5

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set placed 0
    foreach pin [$bterm getBPins] {
        if {[$pin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "partition_pins: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
