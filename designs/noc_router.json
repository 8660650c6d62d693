{
  "top": "noc_router",
  "files": ["rtl/noc_router.v"],
  "inc": [],
  "clocks": [{"port": "clk_noc", "period_ns": 7.407, "target_ns": 7.407}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "noc_router_tb", "files": ["tb/noc_router_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=latency"]},
  "spec": "doc/plan.rst",
  "model": "tb/noc_ref_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/noc_router/config.mk", "sdc": ["flow/noc_router/func.sdc"]},
  "goal": {"figure": "bench_port_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
