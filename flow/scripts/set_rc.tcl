# Project wire parasitics
# scripts/setup_kit.sh appends this file to the kit copy's setRC.tcl.

# Estimate clock wires on M5, where the tree is routed, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' resistance, since the platform leaves them without one
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
