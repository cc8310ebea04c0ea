rtl/nmci_countdown.sv
rtl/nmci_bank_timers.sv
rtl/nmci_pc_spacing.sv
rtl/nmci_host_window.sv
rtl/nmci_maintenance.sv
rtl/nmci_contract_check.sv
rtl/nmci_slot_arbiter.sv
rtl/nmci_pc_scheduler.sv
rtl/nmci_channel_scheduler.sv
