# gatesyn synthesis of one level

proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {[llength $args] == 0} {
        error "synth.tcl: $name is not set"
    }
    return [lindex $args 0]
}

set top [setting SYNTH_TOP]
set platform_dir [setting PLATFORM_DIR]
set out_dir [setting SYNTH_OUT_DIR]
file mkdir $out_dir
puts "synth: $top into $out_dir"

set_thread_count [setting SYNTH_THREADS 4]

# Find the slow-corner cells, RVT first so that its units and ties lead
set lib_dir $platform_dir/lib/NLDM
set vt_list [setting SYNTH_VT_LIST "RVT LVT SLVT"]
set libraries {}
foreach vt $vt_list {
    foreach family {INVBUF SIMPLE AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "synth.tcl: expected one $family $vt SS library in $lib_dir, found [llength $found]"
        }
        lappend libraries [lindex $found 0]
    }
}

# Add the macros last, since their Liberty is in ns
lappend libraries $lib_dir/fakeregfile_64x64.lib
foreach extra [setting SYNTH_EXTRA_LIBS {}] {
    lappend libraries $extra
}

# Read them, and list them for the equivalence check
set library_list [open $out_dir/libraries.txt w]
foreach library $libraries {
    puts "synth: library [file tail $library]"
    read_liberty $library
    puts $library_list [file normalize $library]
}
close $library_list

# Bar the platform's usual cells and flops without a scan twin
# Instantiated clock gates stay, while none are inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}

# Read the layers and wire parasitics
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_list {
    set tag [string map {RVT R LVT L SLVT SL} $vt]
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeregfile_64x64.lef
foreach extra [setting SYNTH_EXTRA_LEFS {}] {
    lappend lef_files $extra
}
read_lef $lef_files
flow_source $platform_dir/setRC.tcl

# Price the leakier flavours above the tool's default
# At the default of 0.04, SLVT took four fifths of the cells of timing-bound
# logic, far over the cap of 35%.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.3]]

# Keep registers by name and polarity for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL from the file list
set file_list [setting SYNTH_FILE_LIST]
set sources {}
set options {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    regsub {(//|#).*$} $line "" line
    foreach word $line {
        if {[string match +incdir+* $word]} {
            foreach folder [lrange [split $word +] 2 end] {
                lappend options -include $folder
            }
        } elseif {[string match +define+* $word]} {
            foreach macro [lrange [split $word +] 2 end] {
                lappend options -define $macro
            }
        } elseif {[string match {[-+]*} $word]} {
            error "synth.tcl: $file_list holds the option $word, which this script does not take"
        } else {
            lappend sources $word
        }
    }
}
close $list_channel
if {[llength $sources] == 0} {
    error "synth.tcl: $file_list names no source"
}
puts "synth: [llength $sources] sources from $file_list"

set boxes {}
foreach module [setting SYNTH_BLACKBOXES {}] {
    puts "synth: $module stays a black box"
    lappend boxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$options {*}$boxes $sources

# Read the constraints
set sdc_file [setting SYNTH_SDC]
set sdc_dir [setting SYNTH_SDC_DIR {}]
if {$sdc_dir ne ""} {
    read_sdc -read_dir $sdc_dir $sdc_file
} else {
    read_sdc $sdc_file
}

# Hold every instantiated clock gate, also one whose enable is tied open
set clock_gates [get_cells -hierarchical *u_icg]
puts "synth: holding [llength $clock_gates] clock gates"
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Build the netlist, with the stages that guide the equivalence check
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out_dir/stages

# Write the netlist and the tool's own reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 10 > $out_dir/paths.rpt

# Write the reference for the equivalence check
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# Count cells by flavour and kind
set total 0
set area 0.0
array set flavour_count {RVT 0 LVT 0 SLVT 0 other 0}
array set kind_count {flop 0 latch 0 clock_gate 0 macro 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[string match {*_ASAP7_75t_*} $ref]} {
        set tag [lindex [split $ref _] end]
        set flavour [dict get {R RVT L LVT SL SLVT} $tag]
    } else {
        set flavour other
        incr kind_count(macro)
    }
    incr flavour_count($flavour)
    if {[regexp {^(DFF|SDF)} $ref]} {
        incr kind_count(flop)
    } elseif {[regexp {^(DHL|DLL)} $ref]} {
        incr kind_count(latch)
    } elseif {[string match ICG* $ref]} {
        incr kind_count(clock_gate)
    }
    incr total
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
}

# Write the cell report
set report [open $out_dir/cells.rpt w]
puts $report "# Generated by tools/synth.tcl for $top"
puts $report [format "%-12s %10s %8s" item count share]
puts $report [format "%-12s %10d %8s" cells $total ""]
foreach flavour {RVT LVT SLVT other} {
    set share [expr {$total ? 100.0 * $flavour_count($flavour) / $total : 0.0}]
    puts $report [format "%-12s %10d %7.1f%%" $flavour $flavour_count($flavour) $share]
}
foreach kind {flop latch clock_gate macro} {
    puts $report [format "%-12s %10d %8s" $kind $kind_count($kind) ""]
}
puts $report [format "%-12s %10.2f %8s" area_um2 $area ""]
close $report
set report [open $out_dir/cells.rpt r]
puts [read $report]
close $report

# Flag an SLVT share over the specification's cap
set slvt_share [expr {$total ? 100.0 * $flavour_count(SLVT) / $total : 0.0}]
if {$slvt_share > 35.0} {
    flow_warning [format "SLVT is %.1f%% of the cells of %s, over the cap of 35%%" $slvt_share $top]
}
