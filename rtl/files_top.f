// Top-level file list
rtl/nmci_sync.sv
rtl/nmci_reset_sync.sv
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
rtl/nmci_prefix_or.sv
rtl/nmci_link_ingress.sv
rtl/nmci_crossbar.sv
rtl/nmci_lane_pipe.sv
rtl/nmci_activate_budget.sv
rtl/nmci_ingress_fence.sv
rtl/nmci_top_regs.sv
rtl/nmci_register_access.sv
rtl/nmci_ahb_slave.sv
rtl/caracara_nmci.sv
