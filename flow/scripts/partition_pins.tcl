# Partition pins

# Place every pin as flow/pin_plan.txt lists it
source [file join [file dirname [info script]] plan_pins.tcl]
place_pin_plan nmci_partition partition_pins
