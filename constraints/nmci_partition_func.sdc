# nmci_partition functional mode

set period 909

# Clock
create_clock -name ck -period $period [get_ports ck]
set_clock_uncertainty -setup 27 [get_clocks ck]
set_clock_uncertainty -hold 8 [get_clocks ck]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the queue macros by 10%, because their Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Scan enable
# The layout flow sets SCAN_ENABLE_FREE, so that its repairs also see the shift paths.
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    # Give paths from scan_en ten cycles, as in scan shift, since only shifting uses them
    set_multicycle_path -setup 10 -from [get_ports scan_en]
    # Keep the hold check of those paths at the launching edge
    set_multicycle_path -hold 9 -from [get_ports scan_en]
    # scan_in and scan_out keep one cycle and their port budgets, as sign-off
    # times them in functional mode, where their paths through the scan flops'
    # data inputs still stand.
    # Drop hold from scan_en to tsv_cmd, whose gates only force empty slots in shift.
    # Sign-off holds scan_en constant in every mode, and the scan shift simulation
    # checks that tsv_cmd stays empty while scan_en is high.
    set_false_path -hold -from [get_ports scan_en] -to [get_ports tsv_cmd*]
} else {
    # Hold scan_en low, since functional timing has no shift paths
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Hold the slew at every output pin to 150 ps, so that each output's last
# buffer stands near its pin: the top reads an output's slew from the views,
# where a buffer 180 um from its pin gave 0.34 to 0.46 ns at the typical
# corner against the 0.32 ns limit (run 011). The views are written without it.
set_max_transition 150 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set ck_outside [at_mean_arrival ck]

# Host and TSV commands
set_input_delay {*}$ck_outside -max 370 [get_ports host_cmd*]
set_input_delay {*}$ck_outside -min 0 [get_ports host_cmd*]
set_output_delay {*}$ck_outside -max 405 [get_ports tsv_cmd*]
set_output_delay {*}$ck_outside -min 0 [get_ports tsv_cmd*]

# Lanes, credits and acceptance
set_input_delay {*}$ck_outside -max 450 [get_ports {lane_valid* lane_pc* lane_entry*}]
set_input_delay {*}$ck_outside -min 0 [get_ports {lane_valid* lane_pc* lane_entry*}]
set_output_delay {*}$ck_outside -max 450 [get_ports {credit_return* pc_accepting*}]
set_output_delay {*}$ck_outside -min 0 [get_ports {credit_return* pc_accepting*}]

# Activate request and grant
set_output_delay {*}$ck_outside -max 680 [get_ports act_request*]
set_output_delay {*}$ck_outside -min 0 [get_ports act_request*]
set_input_delay {*}$ck_outside -max 675 [get_ports act_grant*]
set_input_delay {*}$ck_outside -min 30 [get_ports act_grant*]
set_input_delay {*}$ck_outside -max 450 [get_ports {budget_expire ingress_flushed*}]
set_input_delay {*}$ck_outside -min 0 [get_ports {budget_expire ingress_flushed*}]

# Register bus and reset
set_input_delay {*}$ck_outside -max 450 [get_ports {reg_request reg_write reg_timing reg_address* reg_wdata* reset_n}]
set_input_delay {*}$ck_outside -min 0 [get_ports {reg_request reg_write reg_timing reg_address* reg_wdata* reset_n}]
set_output_delay {*}$ck_outside -max 450 [get_ports {reg_response reg_error reg_rdata*}]
set_output_delay {*}$ck_outside -min 0 [get_ports {reg_response reg_error reg_rdata*}]

# Scan
set_input_delay {*}$ck_outside -max [expr {0.3 * $period}] [get_ports {scan_en scan_in*}]
set_input_delay {*}$ck_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$ck_outside -max [expr {0.3 * $period}] [get_ports scan_out*]
set_output_delay {*}$ck_outside -min 0 [get_ports scan_out*]
