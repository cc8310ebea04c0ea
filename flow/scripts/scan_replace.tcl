# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
    error "scan_replace: no net on port scan_en"
}
set enable_net [$enable_port getNet]

# Replace each flop by the scan flop of the same drive, edge and flavour
# ASAP7's scan flops have only QN, like the plain flops that synthesis maps to.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour]} {
        if {[regexp {^DFF} $master_name]} {
            error "scan_replace: $name is a $master_name, which has no scan twin"
        }
        continue
    }
    set scan_name "SDF${edge}${drive}_ASAP7_75t_${flavour}"
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "scan_replace: no master $scan_name for $name"
    }

    # Note the nets, then rebuild the instance under its own name
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}
puts "scan_replace: $swapped flops swapped to scan flops"
if {$swapped == 0} {
    error "scan_replace: no flop was swapped"
}
