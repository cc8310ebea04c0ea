# Macro clock gates

set block [ord::get_db_block]
set db [ord::get_db]

# Find the gate cell that drives a macro clock pin within the clock slew limit
# The 25 fF pin takes about 360 ps of slew at SS from ICGx1. ICGx8DC gives about
# 50 ps at SS and 30 ps at TT without a buffer behind it.
set gate_name [expr {[info exists ::env(MACRO_CLOCK_GATE)] ? $::env(MACRO_CLOCK_GATE) : "ICGx8DC_ASAP7_75t_R"}]
set gate_master [$db findMaster $gate_name]
if {$gate_master eq "NULL"} {
    error "macro_clock_gates: no master $gate_name"
}

# Size and place each gate that drives a macro's clock pin
# The gate goes onto the pin, and the detailed placer then moves it to the
# nearest free site outside the macro's halo.
set sized 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $::env(MACRO_NAME)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "macro_clock_gates: [$inst getName]/[$mterm getName] has no net"
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "macro_clock_gates: [$inst getName]/[$mterm getName] is not driven by a clock gate"
        }
        if {[llength [$net getITerms]] != 2} {
            error "macro_clock_gates: the gate [$driver getName] drives more than its macro pin"
        }
        if {[[$driver getMaster] getName] ne $gate_name} {
            $driver swapMaster $gate_master
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "macro_clock_gates: [$inst getName]/[$mterm getName] has no pin shape"
        }
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr sized
    }
}
puts "macro_clock_gates: $sized macro clock pins, each behind a $gate_name placed at the pin"
