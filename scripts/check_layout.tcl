# Routed layout check

# Check that the stage has its database, constraints and wire values
set stage $::env(LAYOUT_ODB)
set missing 0
foreach extension {odb sdc spef} {
    set file $::env(RESULTS_DIR)/$stage.$extension
    if {![file exists $file]} {
        puts "check_layout: FAIL $stage has no .$extension file ($file)"
        incr missing
    }
}
if {$missing > 0} {
    exit 1
}
set stage_sdc $::env(RESULTS_DIR)/$stage.sdc
set stage_spef $::env(RESULTS_DIR)/$stage.spef

# Run a command and return what it prints, with its error if it fails
proc run_kept {command} {
    set ::kept_status [catch {uplevel #0 $command} ::kept_error]
}
proc capture {command} {
    set ::kept_status 1
    set ::kept_error "did not run"
    with_output_to_variable text [list run_kept $command]
    if {$::kept_status} {
        append text "\nError: $::kept_error"
    }
    return $text
}

# Open the stage with the flow's libraries, its constraints and its wire values
# The constraints are read with their warnings kept, for the query check below.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set design [$block getName]
puts "check_layout: $design, $stage"
set stage_sdc_text [capture [list read_sdc $stage_sdc]]
if {[llength [all_clocks]] == 0} {
    append stage_sdc_text "\nError: [file tail $stage_sdc] defines no clock"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set spef_text [capture [list read_spef $stage_spef]]
if {$::kept_status} {
    puts "check_layout: FAIL [file tail $stage_spef] does not read: $::kept_error"
    exit 1
}

# Read the misses that signoff/pending lists for this design
# A row 'layout.DESIGN.ITEM  reason' turns the failure of that item into a
# listed miss, and fails if the item passes.
set listed {}
set pending_file [file join $::env(PROJECT_ROOT) signoff pending]
if {[file exists $pending_file]} {
    set channel [open $pending_file r]
    foreach line [split [read $channel] "\n"] {
        set key [lindex [split [string trim $line]] 0]
        if {[string match "layout.$design.*" $key]} {
            dict set listed [string range $key [string length "layout.$design."] end] 0
        }
    }
    close $channel
}

set failures 0
set misses 0
set passes 0
proc fail {item message} {
    global failures misses listed design
    if {[dict exists $listed $item]} {
        puts "check_layout: listed miss $message (signoff/pending layout.$design.$item)"
        dict set listed $item 1
        incr misses
        return
    }
    puts "check_layout: FAIL $message"
    incr failures
}
proc pass {message} {
    global passes
    puts "check_layout: pass $message"
    incr passes
}
proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}
proc sample {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown ...
    }
    return [join $shown ", "]
}

# Collect the warnings and errors of captured output
proc warnings {text} {
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\[?(WARNING|ERROR)|^(Warning|Error):} [string trim $line]]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# Check that the wire values cover every driver with a load
# A driver whose net has no load, such as an unused carry output, gets no
# wire values from extraction and is only counted.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set counts [regexp -inline -all {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
set section ""
set loaded {}
set loadless 0
foreach line [split $annotation "\n"] {
    if {[regexp {Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $pattern]
    }
    set net [get_nets -quiet -of_objects $driver]
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    if {[llength $net] == 0 || $ends < 2} {
        incr loadless
    } else {
        lappend loaded "$name ($section)"
    }
}
set found [warnings $spef_text]
puts "check_layout: [file tail $stage_spef] raised [llength $found] warnings[expr {[llength $found] ? ", such as [lindex $found 0]" : ""}]"
if {[llength $counts] != 6} {
    fail parasitics "the parasitic annotation report was not understood: [string trim $annotation]"
} elseif {[llength $loaded] > 0} {
    fail parasitics "[llength $loaded] drivers with loads lack parasitics from [file tail $stage_spef] in whole or part: [sample $loaded]"
} else {
    pass "[file tail $stage_spef] annotates every driver with a load, $loadless without loads left out"
}

# Check the constraints for gaps, one kind at a time
# An input port with no load shows as an unconstrained endpoint, and is only
# counted here, since it has nothing to time.
set kinds {
    -unconstrained_endpoints unconstrained "unconstrained endpoints"
    -no_clock unclocked "register clock pins without a clock"
    -no_input_delay input_delay "inputs without an input delay"
    -no_output_delay output_delay "outputs without an output delay"
    -loops loops "combinational loops"
    -multiple_clock multiple_clocks "register clock pins with several clocks"
    -generated_clocks generated_clocks "generated clocks without a master"
}
foreach {option item title} $kinds {
    set text [capture [list check_setup -verbose $option]]
    set count 0
    set names {}
    set unused {}
    foreach line [split $text "\n"] {
        if {[regexp {There (?:are|is) (\d+)} $line -> number]} {
            incr count $number
        } elseif {[regexp {^\s+(\S.*)$} $line -> name]} {
            set port [get_ports -quiet $name]
            if {$option eq "-unconstrained_endpoints" && [llength $port] == 1 && [get_property $port direction] eq "input"} {
                lappend unused $name
                incr count -1
            } else {
                lappend names $name
            }
        }
    }
    if {[llength $unused] > 0} {
        puts "check_layout: [llength $unused] unused inputs left out of the endpoints: [sample $unused]"
    }
    if {$count == 0 && [llength $unused] == 0 && [regexp -line {^Warning:} $text]} {
        fail $item "check_setup $option was not understood: [lindex [split [string trim $text] "\n"] 0]"
    } elseif {$count > 0} {
        fail $item "$count $title: [sample $names]"
    } else {
        pass "no $title"
    }
}

# Report setup and hold slack at each corner
# Setup is held at the slow corner and hold at the fast one. Both are checked
# at both corners, since that costs only a second search.
set figures {}
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        set worst [sta::worst_slack_scene $scene $side]
        set total [sta::total_negative_slack_scene_cmd $scene $side]
        dict set figures $corner $check [list [ps $worst] [ps $total]]
        set clocks {}
        foreach clock [all_clocks] {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -to $clock -group_path_count 1 -sort_by_slack] 0]
            if {$path ne ""} {
                lappend clocks "[get_name $clock] [ps [$path slack]]"
            }
        }
        puts "check_layout: $check at $corner: WNS [ps $worst] ps, TNS [ps $total] ps (by clock: [join $clocks {, }])"
        if {$worst < 0} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            fail $check "$check slack [ps $worst] ps at $corner, worst from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        } else {
            pass "$check slack met at $corner"
        }
    }
}

# Check that every query of the constraints finds its objects
# The stage's own file is written by the flow and keeps only what was found,
# so the constraints that the flow was given are read once more at the end of
# timing, and every warning they raise counts.
set source_sdc $::env(LAYOUT_CHECK_SDC)
if {![file exists $source_sdc]} {
    fail sdc "the constraints $source_sdc are missing"
} else {
    set source_sdc_text [capture [list read_sdc $source_sdc]]
    foreach {file text} [list $stage_sdc $stage_sdc_text $source_sdc $source_sdc_text] {
        set found [warnings $text]
        puts "check_layout: [file tail $file] raised [llength $found] warnings"
        foreach line $found {
            fail sdc "[file tail $file]: $line"
        }
        if {[llength $found] == 0} {
            pass "every query of [file tail $file] matches"
        }
    }
}

# Check the placement
set found [warnings [capture {check_placement -verbose}]]
if {[llength $found] > 0} {
    fail placement "check_placement: [sample $found]"
} else {
    pass "check_placement finds no fault"
}

# Check that every instance is placed and every macro lies whole inside the core
set core [$block getCoreArea]
set unplaced {}
set macros {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced [$inst getName]
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
puts "check_layout: [llength [$block getInsts]] instances, [llength $macros] macros"
if {[llength $unplaced] > 0} {
    fail placement "[llength $unplaced] instances unplaced: [sample $unplaced]"
} else {
    pass "every instance placed"
}
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "[$inst getName] turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
}
set count [llength $macros]
for {set first 0} {$first < $count} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
            lappend illegal "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
if {[llength $illegal] > 0} {
    fail macros "[llength $illegal] macro faults: [sample $illegal]"
} else {
    pass "$count macros inside the core, none overlapping"
}

# Check that every supply pin is on a supply net
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
puts "check_layout: $supply_pins supply pins"
if {[llength $loose] > 0} {
    fail supply "[llength $loose] supply pins off their supply net: [sample $loose]"
} else {
    pass "every supply pin on its supply net"
}

# List the pin and wire shapes of a net as {layer x0 y0 x1 y1 piece}
# A via stands on its bottom and top layers with its outline.
proc net_shapes {net} {
    set shapes {}
    set piece 0
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $piece]
        }
        incr piece
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $piece]
            }
        }
        incr piece
    }
    set terminals $piece
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes [list [[$via getBottomLayer] getName] {*}$box $piece]
                    lappend shapes [list [[$via getTopLayer] getName] {*}$box $piece]
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] {*}$box $piece]
                }
                incr piece
            }
        }
    }
    return [list $terminals $shapes]
}

# Count the separate parts that the terminals of a net fall into
# Shapes on one layer that touch are joined, found by a sweep along x.
proc root {name item} {
    upvar $name parent
    while {[info exists parent($item)]} {
        set item $parent($item)
    }
    return $item
}
proc net_parts {net} {
    lassign [net_shapes $net] terminals shapes
    array set parent {}
    set by_layer [dict create]
    foreach shape $shapes {
        dict lappend by_layer [lindex $shape 0] [lrange $shape 1 end]
    }
    dict for {layer list} $by_layer {
        set sorted [lsort -integer -index 0 $list]
        set count [llength $sorted]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $sorted $first] x0 y0 x1 y1 piece
            for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
                lassign [lindex $sorted $second] u0 v0 u1 v1 other
                if {$u0 > $x1} {
                    break
                }
                if {$v0 <= $y1 && $v1 >= $y0} {
                    set a [root parent $piece]
                    set b [root parent $other]
                    if {$a != $b} {
                        set parent($a) $b
                    }
                }
            }
        }
    }
    set roots {}
    for {set terminal 0} {$terminal < $terminals} {incr terminal} {
        dict set roots [root parent $terminal] 1
    }
    return [dict size $roots]
}

# Check that every signal net with two or more terminals is routed and whole
set routed 0
set unrouted {}
set open {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    incr routed
    if {[net_parts $net] > 1} {
        lappend open [$net getName]
    }
}
puts "check_layout: $routed routed nets, [llength $unrouted] unrouted, [llength $open] open"
if {[llength $unrouted] > 0} {
    fail wiring "[llength $unrouted] nets without wires: [sample $unrouted]"
}
if {[llength $open] > 0} {
    fail wiring "[llength $open] nets whose wires leave terminals apart: [sample $open]"
}
if {[llength $unrouted] == 0 && [llength $open] == 0} {
    pass "every net routed and whole"
}

# Count the router's violations in its report and at the end of its log
set report $::env(LAYOUT_REPORTS)/5_route_drc.rpt
set route_log $::env(LAYOUT_LOGS)/5_2_route.log
proc count_violations {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        return -1
    }
    return $count
}
if {![file exists $report] || ![file exists $route_log]} {
    fail route_drc "the router's report $report or log $route_log is missing"
} else {
    set reported [count_violations $report]
    set channel [open $route_log r]
    set logged [regexp -all -inline -line {Number of violations = (\d+)} [read $channel]]
    close $channel
    set last [lindex $logged end]
    puts "check_layout: router report [file tail $report] lists $reported violations, its log ends on [expr {$last eq "" ? "no count" : $last}]"
    if {$reported < 0} {
        fail route_drc "[file tail $report] was not understood"
    } elseif {$last eq ""} {
        fail route_drc "[file tail $route_log] gives no violation count"
    } elseif {$reported > 0 || $last > 0} {
        fail route_drc "the router left [expr {max($reported, $last)}] violations"
    } else {
        pass "the router left no violation"
    }
}

# Check the design rules of the stage once more
# This also finds violations that the router does not count as its own, such
# as those between supply rails and the obstructions of a block.
set drc_report $::env(REPORTS_DIR)/drc_$stage.rpt
file delete -force $drc_report
set text [capture [list drt::check_drc -output_file $drc_report]]
if {$::kept_status || ![file exists $drc_report]} {
    set rechecked -1
} else {
    set rechecked [count_violations $drc_report]
}
puts "check_layout: design rule check of $stage finds $rechecked violations, listed in $drc_report"
if {$rechecked < 0} {
    fail final_drc "the design rule check of $stage did not run: [lindex [warnings $text] end]"
} elseif {$rechecked != 0} {
    fail final_drc "$rechecked design rule violations in $stage"
} else {
    pass "no design rule violation in $stage"
}

# Fail on listed misses that no longer fail
dict for {item used} $listed {
    if {!$used} {
        puts "check_layout: FAIL signoff/pending lists layout.$design.$item, which passes: remove the row"
        incr failures
    }
}

# End with the verdict
set slow [dict get $figures slow]
set fast [dict get $figures fast]
puts [format "check_layout: %s %s: %d failed, %d listed, %d passed; setup WNS %s ps TNS %s ps at slow, hold WNS %s ps at fast" \
    $design $stage $failures $misses $passes {*}[dict get $slow setup] [lindex [dict get $fast hold] 0]]
if {$failures > 0} {
    exit 1
}
