# caracara_nmci scan shift mode

set period 10000

# Clocks, both from the tester
create_clock -name ck -period $period [get_ports ck]
set_clock_uncertainty -setup 27 [get_clocks ck]
set_clock_uncertainty -hold 8 [get_clocks ck]
create_clock -name hclk -period $period [get_ports hclk]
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

# Hold scan_en high, so that every flop shifts
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival, 30% of the shift period
source /opt/signoff/sdc.tcl
set ck_outside [at_mean_arrival ck]
set hclk_outside [at_mean_arrival hclk]
set budget [expr {0.3 * $period}]

# Scan chains 0 to 15 shift on ck, chain 16 on hclk
set ck_scan_in {}
set ck_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend ck_scan_in "scan_in\[$chain\]"
    lappend ck_scan_out "scan_out\[$chain\]"
}

# Ports of the ck domain
# The resets take no input delay, as in functional mode, since each is bounded
# from the port by its maximum delay below.
set ck_inputs [get_ports [concat host_cmd* link_valid* link_uop* scan_en $ck_scan_in]]
set ck_outputs [get_ports [concat tsv_cmd* link_ready* $ck_scan_out]]
set_input_delay {*}$ck_outside -max $budget $ck_inputs
set_input_delay {*}$ck_outside -min 0 $ck_inputs
set_output_delay {*}$ck_outside -max $budget $ck_outputs
set_output_delay {*}$ck_outside -min 0 $ck_outputs

# Ports of the hclk domain
set hclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[16]}]
set hclk_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[16]}]
set_input_delay {*}$hclk_outside -max $budget $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max $budget $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# Asynchronous resets
# Bound rst_n by one ck period, since it only feeds the first stage of a two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 909
# Drop the hold check of rst_n, since the synchronizer takes it at any time
set_false_path -hold -from [get_ports rst_n]
# Bound hresetn as in functional mode, since it only feeds the first stage of a two-flop synchronizer
set_max_delay -ignore_clock_latency -from [get_ports hresetn] 909
# Drop the hold check of hresetn, since the synchronizer takes it at any time
set_false_path -hold -from [get_ports hresetn]

# Register handshake between ck and hclk
# Keep the functional bound of two ck periods from hclk to ck, since the clocks stay
# asynchronous in shift and no chain crosses between them
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ck] 1818
# Keep the functional bound from ck to hclk as well
set_max_delay -ignore_clock_latency -from [get_clocks ck] -to [get_clocks hclk] 909
# Drop hold from hclk to ck, since the synchronizers take any arrival
set_false_path -hold -from [get_clocks hclk] -to [get_clocks ck]
# Drop hold from ck to hclk for the same reason
set_false_path -hold -from [get_clocks ck] -to [get_clocks hclk]
