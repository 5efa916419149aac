{
  "top": "upp_shard",
  "files": ["rtl/common/upp_pkg.sv", "rtl/common/*.sv", "rtl/shard/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "upp_tb",
    "instance": "dut.u_shard0",
    "files": ["rtl/top/upp_*.sv", "tb/models/*.sv", "tb/upp_ref_model.sv", "tb/upp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=fill", "+test=saturation", "+test=churn",
                 "+test=control", "+test=resets", "+test=resync", "+test=regport_sensor", "+test=backpressure",
                 "+test=model_cases", "+test=engine"]
  },
  "spec": "doc/partition.rst",
  "model": "tb/upp_ref_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/upp_shard/config.mk", "sdc": ["flow/upp_shard/upp_shard.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
