{
  "top": "caracara_nmci",
  "files": [
    "rtl/nmci_sync.sv",
    "rtl/nmci_reset_sync.sv",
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
    "rtl/nmci_partition.sv",
    "rtl/nmci_prefix_or.sv",
    "rtl/nmci_link_ingress.sv",
    "rtl/nmci_crossbar.sv",
    "rtl/nmci_lane_pipe.sv",
    "rtl/nmci_activate_budget.sv",
    "rtl/nmci_ingress_fence.sv",
    "rtl/nmci_top_regs.sv",
    "rtl/nmci_register_access.sv",
    "rtl/nmci_ahb_slave.sv",
    "rtl/caracara_nmci.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caracara_nmci_tb",
    "files": [
      "sim/fakeregfile_64x64.sv",
      "model/nmci_model_partition.sv",
      "model/nmci_model_top.sv",
      "tb/nmci_tb_pkg.sv",
      "tb/caracara_nmci_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/mixed_trace.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=single_pc",
      "+test=latency",
      "+test=ck_reset",
      "+test=timing",
      "+test=contract",
      "+test=lend_reclaim",
      "+test=refresh",
      "+test=full_queue",
      "+test=registers",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nmci_model_top.sv",
  "macros": [
    "fakeregfile_64x64",
    "nmci_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/caracara_nmci/config.mk",
    "sdc": [
      "constraints/caracara_nmci_func.sdc"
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
