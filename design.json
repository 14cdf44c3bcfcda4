{
  "top": "icb_engine",
  "files": [
    "rtl/sram_512x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/patch_store.sv",
    "rtl/patch_loader.sv",
    "rtl/corr_lane.sv",
    "rtl/subpixel_fit.sv",
    "rtl/correlator.sv",
    "rtl/resampler.sv",
    "rtl/cordic_vector.sv",
    "rtl/interferogram.sv",
    "rtl/unwrapper.sv",
    "rtl/result_stream.sv",
    "rtl/ahb_regs.sv",
    "rtl/pass_pipe.sv",
    "rtl/icb_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "pass_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false},
    {"port": "pass_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "icb_tb",
    "files": ["tb/icb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=ahb",
      "+test=offsets",
      "+test=ramp",
      "+test=corridor",
      "+test=config",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=reset_pass",
      "+test=reset_min +seed=1",
      "+test=corners"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/icb_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/icb_engine.sdc"]},
  "goal": {"figure": "bench_cycles_per_patch", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
