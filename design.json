{
  "top": "torun_iq",
  "files": [
    "rtl/iq_pkg.sv",
    "rtl/torun_iq.sv",
    "rtl/iq_entry_array.sv",
    "rtl/iq_age_matrix.sv",
    "rtl/iq_select.sv",
    "rtl/iq_dispatch.sv",
    "rtl/iq_credit.sv",
    "rtl/iq_quota.sv",
    "rtl/iq_payload.sv",
    "rtl/iq_issue.sv",
    "rtl/iq_regs.sv",
    "rtl/ring_node.sv",
    "rtl/iq_throttle.sv",
    "rtl/payload_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/droop_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torun_iq_tb",
    "files": [
      "tb/iq_tb_pkg.sv",
      "tb/iq_rename.sv",
      "tb/iq_load_pipe.sv",
      "tb/iq_port_checks.sv",
      "tb/iq_ref_model.sv",
      "tb/ring_agent.sv",
      "tb/torun_iq_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=throttle",
      "+test=classes",
      "+test=loads",
      "+test=flush",
      "+test=credits",
      "+test=ring",
      "+test=resets +ring_phase_ns=2.9",
      "+test=random +seed=1",
      "+test=random +seed=2 +ring_phase_ns=1.3",
      "+test=random +seed=3 +ring_phase_ns=3.6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/iq_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "proAptiv core presentation, sections on the segmented scheduler and transitive wakeup"
    ]
  }
}
