# Level constraints for one mode

# Load the flow's corners, so that the port budgets take their reference register as in the flow
set mode $::env(VIEW_MODE)
set design $::env(DESIGN_NAME)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the mode's constraints as sign-off reads them
# The flow's own copy leaves scan_en free for repair, while the functional mode
# holds it low by case analysis.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set ::clock_tree_built 1
set constraints $::env(PROJECT_ROOT)/constraints/${design}_$mode.sdc
read_sdc $constraints
set written $::env(OBJECTS_DIR)/views_$mode.sdc
write_sdc $written

# Drop the library from every driving cell
# write_sdc names the slow library there, which the other corners do not load.
set source [open $written r]
set text [read $source]
close $source
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
file mkdir $::env(VIEW_DIR)
set sdc $::env(VIEW_DIR)/${design}_$mode.sdc
set copy [open $sdc w]
puts -nonewline $copy $text
close $copy
puts "write_mode_views: $sdc from $constraints on 6_final"
