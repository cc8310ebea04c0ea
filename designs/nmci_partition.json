{
  "top": "nmci_partition",
  "files": [
    "rtl/nmci_clock_gate.sv",
    "rtl/nmci_rf64x64.sv",
    "rtl/nmci_countdown.sv",
    "rtl/nmci_bank_timers.sv",
    "rtl/nmci_pc_spacing.sv",
    "rtl/nmci_host_window.sv",
    "rtl/nmci_maintenance.sv",
    "rtl/nmci_contract_check.sv",
    "rtl/nmci_slot_arbiter.sv",
    "rtl/nmci_pc_scheduler.sv",
    "rtl/nmci_channel_scheduler.sv",
    "rtl/nmci_delay_line.sv",
    "rtl/nmci_lane_input.sv",
    "rtl/nmci_staging.sv",
    "rtl/nmci_uop_queue.sv",
    "rtl/nmci_reclaim_flush.sv",
    "rtl/nmci_partition_regs.sv",
    "rtl/nmci_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nmci_partition_tb",
    "files": [
      "sim/fakeregfile_64x64.sv",
      "model/nmci_model_partition.sv",
      "model/nmci_model_top.sv",
      "tb/nmci_tb_pkg.sv",
      "tb/nmci_partition_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lend_reclaim",
      "+test=refresh",
      "+test=errors",
      "+test=registers",
      "+test=full_queue",
      "+test=budget",
      "+test=reset",
      "+test=ownership",
      "+test=timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nmci_model_partition.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nmci_partition/config.mk",
    "sdc": [
      "constraints/nmci_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
