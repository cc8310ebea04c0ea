# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]

# Place one port, or stop if the design lacks it
proc pin_at {port layer x y} {
    if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
        error "top_pins: no port $port"
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# Spread ports evenly along a vertical edge, south to north
proc spread_pins {ports x bottom top layer} {
    set step [expr {($top - $bottom) / [llength $ports]}]
    set y [expr {$bottom + $step / 2}]
    foreach port $ports {
        pin_at $port $layer $x $y
        set y [expr {$y + $step}]
    }
    puts "top_pins: [llength $ports] pins on $layer at x $x, [format %.3f $step] um apart"
}

# Put each partition's host and TSV commands straight below and above its pins
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION_NAME)} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set partitions [lmap pair [lsort -dictionary -index 0 $partitions] {lindex $pair 1}]
foreach inst $partitions index {0 1 2 3} {
    for {set bit 0} {$bit < 144} {incr bit} {
        set top_bit [expr {144 * $index + $bit}]
        set south [[$inst findITerm "host_cmd\[$bit\]"] getBBox]
        pin_at "host_cmd\[$top_bit\]" M5 [ord::dbu_to_microns [expr {([$south xMin] + [$south xMax]) / 2}]] $die_bottom
        set north [[$inst findITerm "tsv_cmd\[$bit\]"] getBBox]
        pin_at "tsv_cmd\[$top_bit\]" M5 [ord::dbu_to_microns [expr {([$north xMin] + [$north xMax]) / 2}]] $die_top
    }
}
puts "top_pins: host and TSV commands aligned with [llength $partitions] partitions"

# Enter the clock at the centre of the south edge
# It stands on M7, above the host command pins on M5.
pin_at ck M7 [expr {($die_left + $die_right) / 2}] $die_bottom

# Place the links on the west edge, link 0 lowest
set links {}
for {set link 0} {$link < 4} {incr link} {
    lappend links "link_valid\[$link\]" "link_ready\[$link\]"
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend links "link_uop\[[expr {128 * $link + $bit}]\]"
    }
}
set row_bottom [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + $::env(STRIP_HEIGHT)}]
spread_pins $links $die_left [expr {$die_bottom + 2}] [expr {$die_top - 2}] M4

# Place the bus, resets and scan on the east edge, beside the strip
set east {rst_n hresetn hclk ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp}
foreach {name width} {ahb_haddr 12 ahb_htrans 2 ahb_hsize 3 ahb_hwdata 32 ahb_hrdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend east "$name\[$bit\]"
    }
}
lappend east scan_en
for {set chain 0} {$chain < 16} {incr chain} {
    lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $east $die_right [expr {$die_bottom + 2}] [expr {$row_bottom - 2}] M4

# Check that every port has its place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact [lmap pin [$bterm getBPins] {$pin getPlacementStatus}] NONE] >= 0 || [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "top_pins: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
}
