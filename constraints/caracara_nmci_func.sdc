# caracara_nmci functional mode

set ck_period 909
set hclk_period 4000

# Command clock
create_clock -name ck -period $ck_period [get_ports ck]
set_clock_uncertainty -setup 27 [get_clocks ck]
set_clock_uncertainty -hold 8 [get_clocks ck]

# Bus clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the FIFO macros by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan enable
# The layout flow sets SCAN_ENABLE_FREE, so that its repairs also see the shift paths.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    # Give paths from scan_en ten cycles, as in scan shift, since only shifting uses them
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # Keep the hold check of those paths at the launching edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    # scan_out keeps one cycle and its port budget; scan_in's paths take ten
    # cycles in every mode, below.
    # Drop hold from scan_en to tsv_cmd, whose gates only force empty slots in shift.
    # Sign-off holds scan_en constant in every mode, and the scan shift simulation
    # checks that tsv_cmd stays empty while scan_en is high.
    set_false_path -hold -from [get_ports scan_en] -to [get_ports tsv_cmd*]
    # Bound scan_en to the bus clock's gates by ten ck cycles, as to the ck flops
    set_max_delay -from [get_ports scan_en] -to [get_clocks hclk] [expr {10 * $ck_period}]
} else {
    # Hold scan_en low, since functional timing has no shift paths
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set ck_outside [at_mean_arrival ck]
set hclk_outside [at_mean_arrival hclk]

# Host commands, south edge
set_input_delay {*}$ck_outside -max 320 [get_ports host_cmd*]
set_input_delay {*}$ck_outside -min 0 [get_ports host_cmd*]

# TSV commands, north edge
set_output_delay {*}$ck_outside -max 365 [get_ports tsv_cmd*]
set_output_delay {*}$ck_outside -min 0 [get_ports tsv_cmd*]

# Compute-unit links, west edge
set_input_delay {*}$ck_outside -max 410 [get_ports {link_valid* link_uop*}]
set_input_delay {*}$ck_outside -min 0 [get_ports {link_valid* link_uop*}]
set_output_delay {*}$ck_outside -max 410 [get_ports link_ready*]
set_output_delay {*}$ck_outside -min 0 [get_ports link_ready*]

# AHB-Lite, east edge
set_input_delay {*}$hclk_outside -max 2000 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay {*}$hclk_outside -max 2000 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Scan, east edge
# Chains 0 to 15 shift on ck and chain 16 on hclk. Each port counts from its
# chain's clock, since the bounds between the clocks below would otherwise
# take over the paths of chain 16 and drop their hold check.
set ck_scan_in {}
set ck_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend ck_scan_in "scan_in\[$chain\]"
    lappend ck_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$ck_outside -max [expr {0.3 * $ck_period}] [get_ports [concat scan_en $ck_scan_in]]
set_input_delay {*}$ck_outside -min 0 [get_ports [concat scan_en $ck_scan_in]]
set_output_delay {*}$ck_outside -max [expr {0.3 * $ck_period}] [get_ports $ck_scan_out]
set_output_delay {*}$ck_outside -min 0 [get_ports $ck_scan_out]
set_input_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] [get_ports {scan_in[16]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$hclk_outside -max [expr {0.3 * $hclk_period}] [get_ports {scan_out[16]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[16]}]
# Give paths from scan_in ten cycles, as in scan shift, since only shifting
# captures them: each scan_in port reaches nothing but the scan data inputs
# (SI) of scan flops, through buffers, at this level and in the partitions
# (the scan chain trace of 'make scan-shift' fails otherwise), and in
# functional mode scan_en is 0, so every scan flop takes D. The ports stand on
# the east edge, and the chains of scan_in[0] to [3] start in the westmost
# partition, about 510 um away (run 023).
set_multicycle_path -setup 10 -from [get_ports scan_in*]
# Keep the hold check of those paths at the launching edge
set_multicycle_path -hold 9 -from [get_ports scan_in*]

# Asynchronous resets
# Bound rst_n by one ck period, since it only feeds the first stage of a two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $ck_period
# Drop the hold check of rst_n, since the synchronizer takes it at any time
set_false_path -hold -from [get_ports rst_n]
# Bound hresetn by one hclk period, since it only feeds the first stage of a two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
# Drop the hold check of hresetn, since the synchronizer takes it at any time
set_false_path -hold -from [get_ports hresetn]

# Register handshake between ck and hclk
# Bound hclk to ck by two ck periods. The request toggle crosses through a two-flop
# synchronizer, and the address and data it carries stay stable until the access is
# registered, at least two ck cycles after they were launched.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ck] [expr {2 * $ck_period}]
# Bound ck to hclk by one ck period, since the acknowledge, read data and response cross back alike
set_max_delay -ignore_clock_latency -from [get_clocks ck] -to [get_clocks hclk] $ck_period
# Drop hold from hclk to ck, since the clocks are asynchronous and the synchronizers take any arrival
set_false_path -hold -from [get_clocks hclk] -to [get_clocks ck]
# Drop hold from ck to hclk for the same reason
set_false_path -hold -from [get_clocks ck] -to [get_clocks hclk]
