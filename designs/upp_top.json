{
  "top": "upp_top",
  "files": ["rtl/common/upp_pkg.sv", "rtl/common/*.sv", "rtl/shard/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ref_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "upp_tb",
    "files": ["tb/models/*.sv", "tb/upp_ref_model.sv", "tb/upp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=fill", "+test=saturation", "+test=churn",
                 "+test=control", "+test=resets", "+test=resync", "+test=regport_sensor", "+test=backpressure",
                 "+test=model_cases", "+test=engine"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/upp_ref_model.sv",
  "macros": ["upp_shard", "pvt_sensor", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/upp_top/config.mk", "sdc": ["flow/upp_top/upp_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
