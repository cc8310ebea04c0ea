// Partition bench with the traffic count
sim/fakeregfile_64x64.sv
rtl/nmci_clock_gate.sv
rtl/nmci_rf64x64.sv
rtl/nmci_countdown.sv
rtl/nmci_bank_timers.sv
rtl/nmci_pc_spacing.sv
rtl/nmci_host_window.sv
rtl/nmci_maintenance.sv
rtl/nmci_contract_check.sv
rtl/nmci_slot_arbiter.sv
rtl/nmci_pc_scheduler.sv
rtl/nmci_channel_scheduler.sv
rtl/nmci_delay_line.sv
rtl/nmci_lane_input.sv
rtl/nmci_staging.sv
rtl/nmci_uop_queue.sv
rtl/nmci_reclaim_flush.sv
rtl/nmci_partition_regs.sv
rtl/nmci_partition.sv
model/nmci_model_partition.sv
model/nmci_model_top.sv
tb/nmci_tb_pkg.sv
tb/nmci_partition_tb.sv
tests/traffic_count.sv
