# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid of the top's own logic and the mesh above everything
# M1 and M2 follow the rails, M5 and M6 straps serve the top's cells between
# the partitions, M7 crosses the partitions and lands on their M6 supply pins,
# and the M8 and M9 mesh carries the supply from the bumps. The mesh stops at
# the keep-out's halo, whose obstructions pdngen keeps clear.
# The link column's eight FIFO macros draw most of the top's own current in a
# 28 um strip at the west edge. With M7 at 8.64 um and M8 and M9 straps of
# 1.6 um at 21.6 um the drop there reached 4.27% (run 011). M8 and M9 carry no
# signals, so their straps are wide and 6.48 um apart: 1.96 um on M9, and
# 1.76 um on M8, whose straps end at the keep-out's halo, where a strap end
# 1.8 um wide or more must keep 1 um from the halo's obstruction. M7 carries under 3% of the top's
# wires, so its straps stand 2.88 um apart. M6 stays at 4.32 um, since the
# south strip routes on it: at 2.16 um global routing overflowed there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 2.88 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.76 -spacing 1.48 -pitch 6.48 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.96 -spacing 1.28 -pitch 6.48 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts between M6 and M7, and between M8 and M9, as the rules need
# The default arrays stand 34 nm apart on V6, under the deck's 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(PARTITION_NAME)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the link FIFOs' M4 supply pins to the M5 straps above them
define_pdn_grid -name fifos -voltage_domains CORE -macro -cells $::env(MACRO_NAME) \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid fifos -layers {M4 M5}

