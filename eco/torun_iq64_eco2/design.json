{
  "top": "torun_iq64",
  "files": [
    "build/iq64_eco2/source/rtl/iq_pkg.sv",
    "build/iq64_eco2/source/rtl/torun_iq64.sv",
    "build/iq64_eco2/source/rtl/iq_entry_array.sv",
    "build/iq64_eco2/source/rtl/iq_age_matrix.sv",
    "build/iq64_eco2/source/rtl/iq_select.sv",
    "build/iq64_eco2/source/rtl/iq_dispatch.sv",
    "build/iq64_eco2/source/rtl/iq_credit.sv",
    "build/iq64_eco2/source/rtl/iq_quota.sv",
    "build/iq64_eco2/source/rtl/iq_payload.sv",
    "build/iq64_eco2/source/rtl/iq_issue.sv",
    "build/iq64_eco2/source/rtl/iq_regs.sv",
    "build/iq64_eco2/source/rtl/ring_node.sv",
    "build/iq64_eco2/source/rtl/iq_throttle.sv",
    "build/iq64_eco2/source/rtl/payload_ram.sv",
    "build/iq64_eco2/source/rtl/clock_gate.sv",
    "build/iq64_eco2/source/rtl/sync_2ff.sv",
    "build/iq64_eco2/source/rtl/reset_sync.sv",
    "build/iq64_eco2/source/rtl/droop_sensor.sv"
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
      "build/iq64_eco2/source/tb/iq_tb_pkg.sv",
      "build/iq64_eco2/source/tb/iq_rename.sv",
      "build/iq64_eco2/source/tb/iq_load_pipe.sv",
      "build/iq64_eco2/source/tb/iq_port_checks.sv",
      "build/iq64_eco2/source/tb/iq_ref_model.sv",
      "build/iq64_eco2/source/tb/ring_agent.sv",
      "build/iq64_eco2/source/tb/torun_iq_tb.sv"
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
  "model": "build/iq64_eco2/source/tb/iq_ref_model.sv",
  "macros": [
    "fakeregfile_32x46",
    "droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/iq64/source/constraints/func.sdc"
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
