# Top pins

# Place every pin as flow/pin_plan.txt lists it
# The partitions must stand first, since the command pins line up with theirs.
source [file join [file dirname [info script]] plan_pins.tcl]
place_pin_plan caracara_nmci top_pins
