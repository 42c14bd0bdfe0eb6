{
  "top": "fdlm",
  "files": [
    "rtl/fdlm_sync.sv",
    "rtl/fdlm_rst_sync.sv",
    "rtl/fdlm_sram_256x64.sv",
    "rtl/fdlm_sram_256x48.sv",
    "rtl/fdlm_mul.sv",
    "rtl/fdlm_reduce.sv",
    "rtl/fdlm_lane.sv",
    "rtl/fdlm_seq.sv",
    "rtl/fdlm_state.sv",
    "rtl/fdlm_hist.sv",
    "rtl/fdlm_direct.sv",
    "rtl/fdlm_part_regs.sv",
    "rtl/fdlm_part.sv",
    "rtl/fdlm_ahb.sv",
    "rtl/fdlm_bridge.sv",
    "rtl/fdlm_cfg.sv",
    "rtl/fdlm_link_rx.sv",
    "rtl/fdlm_link_tx.sv",
    "rtl/fdlm_xbar.sv",
    "rtl/fdlm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fdlm_tb",
    "files": ["tb/fdlm_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/core_reset.hex",
      "tests/cases/fabric_reset.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/ahb_errors.hex",
      "tests/cases/delays.hex",
      "tests/cases/partners.hex",
      "tests/cases/slow_poles.hex",
      "tests/cases/direct_terms.hex",
      "tests/cases/random.hex",
      "tests/cases/restarts.hex",
      "tests/cases/step_wrap.hex"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=ahb_errors",
      "+test=delays",
      "+test=partners",
      "+test=slow_poles",
      "+test=direct_terms",
      "+test=random",
      "+test=restarts",
      "+test=step_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fdlm_model.py",
  "macros": ["fdlm_part", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/fdlm/config.mk", "sdc": ["constraints/fdlm_func.sdc"]},
  "goal": {"figure": "bench_step_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
