{
  "top": "noc_router",
  "files": [
    "rtl/noc_allocator.v",
    "rtl/noc_arbiter.v",
    "rtl/noc_bist_collar.v",
    "rtl/noc_clock_gate.v",
    "rtl/noc_input_unit.v",
    "rtl/noc_maintenance.v",
    "rtl/noc_output_unit.v",
    "rtl/noc_route_compute.v",
    "rtl/noc_route_lookup.v",
    "rtl/noc_router.v",
    "rtl/noc_secded16_dec.v",
    "rtl/noc_secded16_enc.v",
    "rtl/noc_secded39_dec.v",
    "rtl/noc_secded39_enc.v",
    "rtl/noc_select.v",
    "rtl/noc_table_ram.v",
    "rtl/noc_tmr_copy.v",
    "rtl/noc_tmr_reg.v",
    "rtl/noc_turn_table.v",
    "rtl/noc_vc_buffer.v",
    "rtl/noc_vote.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_noc",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "noc_router_tb",
    "files": [
      "tb/noc_ref_pkg.sv",
      "tb/noc_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=latency",
      "+test=throughput",
      "+test=workload",
      "+test=routes",
      "+test=errors",
      "+test=updown",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=bist",
      "+test=collide",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/noc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/noc_router/config.mk",
    "sdc": [
      "flow/noc_router/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
