# nmci_partition scan shift mode

set period 10000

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

# Hold scan_en high, so that every flop shifts
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival, 30% of the shift period
source /opt/signoff/sdc.tcl
set ck_outside [at_mean_arrival ck]
set budget [expr {0.3 * $period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$ck_outside -max $budget $inputs
set_input_delay {*}$ck_outside -min 0 $inputs
# act_grant leaves the top's arbiter register through its grant logic in
# shift as in functional mode, so it keeps the functional minimum delay of
# 30 ps (physical design chapter, port budgets). The grant input shares its
# register with the issue loop, where repair cannot pad hold without breaking
# setup; the top's timing on this level's views checks the real minimum.
set_input_delay {*}$ck_outside -min 30 [get_ports act_grant*]
set_output_delay {*}$ck_outside -max $budget [all_outputs]
set_output_delay {*}$ck_outside -min 0 [all_outputs]
