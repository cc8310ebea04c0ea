# Outline from the synthesized netlists

# Read the cells and sum the areas of a netlist
# Flops count at the size of their scan twin, since they are swapped after the
# floorplan.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
proc netlist_areas {netlist top} {
    if {![file exists $netlist]} {
        error "report_outline: no netlist $netlist"
    }
    set cells 0.0
    set macros 0.0
    set flops 0
    set source [open $netlist r]
    set text [read $source]
    close $source
    foreach {match master} [regexp -all -inline -line {^\s*(\S+_ASAP7_75t_\S+|fakeregfile_64x64)\s+\S+\s*\(} $text] {
        set area [master_area $master]
        if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\S+)$} $master -> edge drive flavour]} {
            set area [master_area "SDF${edge}${drive}_ASAP7_75t_${flavour}"]
            incr flops
        }
        if {$master eq "fakeregfile_64x64"} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set ports 0
    foreach {match range} [regexp -all -inline -line {^\s*(?:input|output)\s+(\[\d+:\d+\])?\s*\w+;} $text] {
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
            incr ports [expr {abs($high - $low) + 1}]
        } else {
            incr ports
        }
    }
    puts [format "report_outline: %s: cells %.1f um2 with %d flops as scan flops, macros %.1f um2, %d port bits" \
        $top $cells $flops $macros $ports]
    return [list $cells $macros $ports]
}
set row 0.27
set site 0.054
set margin 1.08
set tap_area [master_area TAPCELL_ASAP7_75t_R]

# Size the partition core for a number of rows
# The width gives 62% utilization, taps included (two end caps a row, and one
# tap every 50 um, since the rows take their 25 um pitch in turn).
lassign [netlist_areas $::env(OUTLINE_PARTITION_NETLIST) nmci_partition] cells macros
proc partition_width {rows} {
    global cells macros tap_area row site
    set width 50.0
    for {set pass 0} {$pass < 5} {incr pass} {
        set taps [expr {$rows * (2 + $width / 50.0) * $tap_area}]
        set width [expr {($cells + $taps + $macros) / (0.62 * $rows * $row)}]
    }
    return [expr {ceil($width / $site) * $site}]
}

# Find the least height of the partition
# Two columns of eight queue macros with 2 um between them and 5.4 um at each end.
set column [expr {8 * 28.0 + 7 * 2.0 + 2 * 5.4}]
set least_rows [expr {int(ceil($column / $row))}]
puts [format "report_outline: partition needs %d rows (%.2f um) for its macro columns" $least_rows [expr {$least_rows * $row}]]

# Read the top's settings
set strip $::env(OUTLINE_STRIP_HEIGHT)
set north $::env(OUTLINE_NORTH_HEIGHT)
set channel $::env(OUTLINE_CHANNEL_WIDTH)
set east $::env(OUTLINE_EAST_MARGIN)
set least_link $::env(OUTLINE_LINK_WIDTH)
set halo 5.0
set gap 1.08
set rows_halo_x 4.0
set rows_halo_y 2.0
set fifo_width 8.36
set fifo_stack [expr {8 * 28.0 + 7 * 2.0}]

# Lay out the top around four partitions of a given height
# The keep-out stands with its centre at 0.6 H and its halo up to the core's top,
# so it is 0.8 H - 12.16 um tall and as wide as 8% of the outline needs. Slack in
# the row widens the link column.
proc top_layout {rows} {
    global margin strip north channel east halo gap row least_link
    set partition_width [expr {[partition_width $rows] + 2 * $margin}]
    set partition_height [expr {$rows * $row + 2 * $margin}]
    set height [expr {2 * $margin + $strip + $partition_height + $north}]
    set width [expr {2 * $height}]
    set keepout_height [expr {0.8 * $height - 2 * ($halo + $margin)}]
    set keepout_width [expr {0.08 * $width * $height / $keepout_height}]
    set used [expr {2 * $margin + 4 * $partition_width + 2 * $channel + 2 * $gap + 2 * $halo + $keepout_width + $east}]
    set link [expr {floor(($width - $used) / 0.054 + 1e-6) * 0.054}]
    set keepout_x [expr {$margin + $link + 3 * $partition_width + 2 * $channel + $gap + $halo}]
    set keepout_y [expr {0.6 * $height - $keepout_height / 2}]
    return [dict create rows $rows partition_width $partition_width partition_height $partition_height \
        width $width height $height keepout_width $keepout_width keepout_height $keepout_height \
        keepout_x $keepout_x keepout_y $keepout_y link $link]
}

# Find the least partition height at which the link column gets its width
for {set rows $least_rows} {$rows < $least_rows + 400} {incr rows} {
    set layout [top_layout $rows]
    if {[dict get $layout link] >= $least_link} {
        break
    }
}
dict with layout {}

# Measure the rows that the floorplan gives the top logic
# Rows stand in the link column, the strip, below the keep-out's halo and in the
# north band. The floorplan cuts them 4 um beside and 2 um above and below every
# macro and partition, and a band of three rows or fewer above the partitions
# goes with the cut.
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set link_rows [expr {($link - $rows_halo_x) * $core_height - ($fifo_width + $rows_halo_x) * ($fifo_stack + 2 * $rows_halo_y)}]
set strip_rows [expr {($core_width - $link) * $strip - 4 * ($partition_width + 2 * $rows_halo_x) * ceil($rows_halo_y / $row) * $row}]
set below_width [expr {$keepout_width + 2 * $halo + 2 * $gap - 2 * $rows_halo_x}]
set below_rows [expr {$below_width * ($keepout_y - $halo - $margin - $strip)}]
set north_count [expr {int(floor(($north - ceil($rows_halo_y / $row) * $row) / $row + 1e-6))}]
set north_rows [expr {($north_count > 3 ? $north_count : 0) * $row * ($core_width - $link - $keepout_width - 2 * $halo)}]
set room [expr {$link_rows + $strip_rows + $below_rows + $north_rows}]

# Size the top's own logic
# One buffer stands at every port but the two clocks, and one tap every 50 um of row.
lassign [netlist_areas $::env(OUTLINE_TOP_NETLIST) caracara_nmci] top_cells top_macros top_ports
set port_buffers [expr {($top_ports - 2) * [master_area BUFx2_ASAP7_75t_R]}]
set taps [expr {$room / $row / 50.0 * $tap_area}]
set logic [expr {$top_cells + $port_buffers + $taps + $top_macros}]

# Print the partition
set partition_core [partition_width $rows]
puts [format "report_outline: partition core %d rows by %d sites, %.3f x %.3f um; die %.3f x %.3f um" \
    $rows [expr {int(round($partition_core / $site))}] $partition_core [expr {$rows * $row}] $partition_width $partition_height]
puts [format "report_outline: partition CORE_ROWS = %d, CORE_WIDTH = %.3f" $rows $partition_core]

# Print the top
set centre [expr {($keepout_x + $keepout_width / 2) / $width}]
puts [format "report_outline: top %.2f x %.2f um, keep-out %.2f x %.2f um at %.2f %.2f, centre at %.3f W, %.3f H" \
    $width $height $keepout_width $keepout_height $keepout_x $keepout_y $centre [expr {($keepout_y + $keepout_height / 2) / $height}]]
puts [format "report_outline: top DIE_AREA = 0 0 %.2f %.2f" $width $height]
puts [format "report_outline: top CORE_AREA = %.2f %.2f %.2f %.2f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "report_outline: top KEEPOUT_AREA = %.2f %.2f %.2f %.2f" $keepout_x $keepout_y \
    [expr {$keepout_x + $keepout_width}] [expr {$keepout_y + $keepout_height}]]
puts [format "report_outline: top LINK_WIDTH = %.3f" $link]

# Compare the top logic with its rows
puts [format "%-28s %10s" "top rows" um2]
foreach name {link_column strip below_keepout north_band fifo_macros} value [list $link_rows $strip_rows $below_rows $north_rows $top_macros] {
    puts [format "%-28s %10.1f" $name $value]
}
puts [format "%-28s %10.1f" total [expr {$room + $top_macros}]]
set utilization [expr {100 * $logic / ($room + $top_macros)}]
puts [format "report_outline: top logic %.1f um2 (cells %.1f, port buffers %.1f, taps %.1f, macros %.1f) in %.1f um2, %.1f%% against the target of 64%%" \
    $logic $top_cells $port_buffers $taps $top_macros [expr {$room + $top_macros}] $utilization]
if {$utilization < 62} {
    puts [format "report_outline: 64%% of these rows needs %.0f um2 of top cells, %.1f times the netlist's" \
        [expr {0.64 * ($room + $top_macros) - $top_macros - $taps}] [expr {(0.64 * ($room + $top_macros) - $top_macros - $taps) / ($top_cells + $port_buffers)}]]
}
