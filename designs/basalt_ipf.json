{
  "top": "basalt_ipf",
  "files": ["rtl/pkg/ipf_pkg.sv", "rtl/common/*.sv", "rtl/bank/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.851, "target_ns": 0.851},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "basalt_ipf_tb",
    "files": ["tb/pkg/*.sv", "tb/*.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=merge", "+test=set_pressure", "+test=fill_burst", "+test=entries", "+test=entry_merges", "+test=cfg_reset", "+test=core_reset", "+test=prefetch", "+test=invalidate", "+test=random +seed=1", "+test=random +seed=2 +resets=2 +cfg_period_ns=5.02 +cfg_phase_ns=0.43"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pkg/ipf_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x28", "ipf_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/basalt_ipf/config.mk", "sdc": ["constraints/basalt_ipf.sdc"]},
  "goal": {"figure": "bench_hit_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
