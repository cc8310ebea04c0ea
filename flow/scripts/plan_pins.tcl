# Pin plan procedures

set ::pin_plan_file [file join [file dirname [file dirname [file normalize [info script]]]] pin_plan.txt]

# Expand a pin pattern of the plan into pin names
proc expand_pins {pattern} {
    if {![regexp {^(?:\(([\w,]+)\)|(\w+))(?:\[(\d+)(?::(\d+))?\])?$} $pattern -> group name first last]} {
        error "pin plan: cannot read the pins '$pattern'"
    }
    set names [expr {$group ne "" ? [split $group ,] : [list $name]}]
    if {$first eq ""} {
        return $names
    }
    if {$last eq ""} {
        set last $first
    }
    set pins {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        foreach name $names {
            lappend pins "$name\[$bit\]"
        }
    }
    return $pins
}

# Read the runs of one level
proc read_pin_plan {level} {
    set handle [open $::pin_plan_file]
    set runs {}
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set text [string trimright [lindex [split $line #] 0]]
        if {$text eq ""} {
            continue
        }
        if {[string is space [string index $text 0]]} {
            if {[llength $runs] == 0} {
                error "pin plan line $number: pins before the first run"
            }
            set run [lindex $runs end]
            foreach pattern [regexp -all -inline {\S+} $text] {
                dict lappend run pins {*}[expand_pins $pattern]
            }
            lset runs end $run
            continue
        }
        set fields [regexp -all -inline {\S+} $text]
        lappend runs [dict create level [lindex $fields 0] edge [lindex $fields 1] layer [lindex $fields 2] \
            place [lindex $fields 3] points [lrange $fields 4 end] pins {} line $number]
    }
    close $handle
    set level_runs {}
    foreach run $runs {
        if {[dict get $run level] eq $level} {
            lappend level_runs $run
        }
    }
    return $level_runs
}

# Turn a point of the plan into microns along its edge
proc plan_point {text anchors line} {
    if {![regexp {^([a-z]+)([+-][0-9.]+)?$} $text -> anchor offset] || ![dict exists $anchors $anchor]} {
        error "pin plan line $line: no point '$text' on this edge"
    }
    set value [dict get $anchors $anchor]
    if {$offset ne ""} {
        set value [expr {$value + $offset}]
    }
    return $value
}

# Place the pins of one level as the plan lists them
proc place_pin_plan {level tag} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set west [ord::dbu_to_microns [$die xMin]]
    set east [ord::dbu_to_microns [$die xMax]]
    set south [ord::dbu_to_microns [$die yMin]]
    set north [ord::dbu_to_microns [$die yMax]]

    # Find the placed partitions, in name order
    set partitions {}
    if {[info exists ::env(PARTITION_NAME)]} {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $::env(PARTITION_NAME)} {
                lappend partitions [list [$inst getName] $inst]
            }
        }
    }
    set partitions [lmap pair [lsort -dictionary -index 0 $partitions] {lindex $pair 1}]
    set horizontal [dict create west $west east $east centre [expr {($west + $east) / 2}]]
    set vertical [dict create south $south north $north centre [expr {($south + $north) / 2}]]
    if {[llength $partitions] > 0} {
        dict set vertical partitions [tcl::mathfunc::min {*}[lmap inst $partitions {ord::dbu_to_microns [[$inst getBBox] yMin]}]]
    }

    set runs [read_pin_plan $level]
    if {[llength $runs] == 0} {
        error "$tag: the pin plan has no run for $level"
    }
    set seen [dict create]
    foreach run $runs {
        foreach key {edge layer place points pins line} {
            set $key [dict get $run $key]
        }
        set anchors [expr {$edge in {south north} ? $horizontal : $vertical}]

        # Work out the position of each pin along the edge
        set positions {}
        switch $place {
            at {
                lappend positions [plan_point [lindex $points 0] $anchors $line]
            }
            spread {
                set start [plan_point [lindex $points 0] $anchors $line]
                set end [plan_point [lindex $points 1] $anchors $line]
                set step [expr {($end - $start) / [llength $pins]}]
                set position [expr {$start + $step / 2}]
                foreach pin $pins {
                    lappend positions $position
                    set position [expr {$position + $step}]
                }
            }
            align {
                set pattern [expand_pins [lindex $points 0]]
                set count [llength $pattern]
                if {[llength $pins] != $count * [llength $partitions]} {
                    error "$tag: [llength $pins] pins against $count on each of [llength $partitions] partitions (plan line $line)"
                }
                set index 0
                foreach pin $pins {
                    set inst [lindex $partitions [expr {$index / $count}]]
                    set box [[$inst findITerm [lindex $pattern [expr {$index % $count}]]] getBBox]
                    lappend positions [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                    incr index
                }
            }
            default {
                error "$tag: no placement '$place' (plan line $line)"
            }
        }

        # Place the pins
        foreach pin $pins position $positions {
            if {[$block findBTerm $pin] eq "NULL"} {
                error "$tag: no port $pin"
            }
            if {[dict exists $seen $pin]} {
                error "$tag: $pin is planned twice"
            }
            dict set seen $pin 1
            switch $edge {
                south {set location [list $position $south]}
                north {set location [list $position $north]}
                west {set location [list $west $position]}
                east {set location [list $east $position]}
            }
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        }
        puts "$tag: [llength $pins] pins on $layer along the $edge edge ($place [join $points])"
    }

    # Check that every port has its place
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$bterm getBPins]] == 0 || "NONE" in [lmap pin [$bterm getBPins] {$pin getPlacementStatus}]} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced] > 0} {
        error "$tag: [llength $unplaced] ports have no pin, such as [lindex $unplaced 0]"
    }
}
