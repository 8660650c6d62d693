{
  "top": "noc_top",
  "files": ["rtl/noc_router.v", "rtl/noc_top.v"],
  "inc": [],
  "clocks": [{"port": "clk_noc", "period_ns": 7.407, "target_ns": 7.407},
             {"port": "clk_cfg", "period_ns": 40.0, "target_ns": 40.0}],
  "reset": {"port": "rst_noc_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {"top": "noc_top_tb", "files": ["tb/noc_ref_pkg.sv", "tb/noc_top_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=throughput"]},
  "spec": "doc/plan.rst",
  "model": "tb/noc_ref_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/noc_top/config.mk", "sdc": ["flow/noc_top/func.sdc"]},
  "goal": {"figure": "bench_port_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
