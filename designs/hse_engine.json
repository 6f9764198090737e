{
  "top": "hse_engine",
  "files": [
    "rtl/hse_sram_256x64.sv",
    "rtl/hse_cdf.sv",
    "rtl/hse_rc.sv",
    "rtl/hse_obuf.sv",
    "rtl/hse_ctx.sv",
    "rtl/hse_seq.sv",
    "rtl/hse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kimberley_hse_tb",
    "files": [
      "rtl/hse_sync.sv",
      "rtl/hse_clock_gate.sv",
      "rtl/hse_dist.sv",
      "rtl/hse_cdf_axi.sv",
      "rtl/hse_merge.sv",
      "rtl/hse_ring.sv",
      "rtl/kimberley_hse.sv",
      "tb/axi_memory_model.sv",
      "tb/kimberley_hse_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.engine_slot[0].u_engine",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=carry",
      "+test=tiles5",
      "+test=frames",
      "+test=unequal",
      "+test=skip",
      "+test=tagreuse",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring"
    ]
  },
  "spec": "doc/engine.rst",
  "model": "model/hse_model.py",
  "macros": [
    {"name": "fakeram_256x64", "model": "sim/fakeram_256x64.sv"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hse_engine/config.mk",
    "sdc": ["constraints/hse_engine.sdc"]
  },
  "goal": {"figure": "bench_sym_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
