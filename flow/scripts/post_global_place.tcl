# After global placement

# Stitch the scan chains, then set the macro clock gates at their pins
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/scripts/macro_clock_gates.tcl
