{
  "top": "shrimp_upe",
  "files": [
    "rtl/upe_pkg.sv",
    "rtl/upe_reset_sync.sv",
    "rtl/upe_sync.sv",
    "rtl/upe_clock_gate.sv",
    "rtl/upe_ctx_pair.sv",
    "rtl/upe_gold.sv",
    "rtl/upe_strip.sv",
    "rtl/upe_corr.sv",
    "rtl/upe_prefix_add.sv",
    "rtl/upe_accum.sv",
    "rtl/upe_ingress.sv",
    "rtl/upe_cfg.sv",
    "rtl/upe_readout.sv",
    "rtl/upe_carrier.sv",
    "rtl/upe_link_slice.sv",
    "rtl/upe_regs.sv",
    "rtl/upe_arbiter.sv",
    "rtl/upe_finalizer.sv",
    "rtl/upe_reorder_ram.sv",
    "rtl/upe_reorder.sv",
    "rtl/upe_gain_out.sv",
    "rtl/shrimp_upe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "upe_tb",
    "files": [
      "tb/upe_bench_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/upe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=b2b_users",
      "+test=state_rewrite",
      "+test=empty_disabled",
      "+test=extremes",
      "+test=overrun",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=regs",
      "+test=corners",
      "+test=enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/upe_model.py",
  "macros": ["upe_carrier", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/shrimp_upe/config.mk", "sdc": ["constraints/shrimp_upe.sdc"]},
  "goal": {"figure": "bench_max_writeback_latency_cycles", "claimed": 9},
  "lineage": {"kind": "own", "documents": ["Efficient High-Throughput Architectures for High-Speed Parallel Scramblers"]}
}
