{
  "top": "noc_router",
  "files": [
    "build/src/rtl/noc_allocator.v",
    "build/src/rtl/noc_arbiter.v",
    "build/src/rtl/noc_bist_collar.v",
    "build/src/rtl/noc_clock_gate.v",
    "build/src/rtl/noc_input_unit.v",
    "build/src/rtl/noc_maintenance.v",
    "build/src/rtl/noc_output_unit.v",
    "build/src/rtl/noc_route_compute.v",
    "build/src/rtl/noc_route_lookup.v",
    "build/src/rtl/noc_router.v",
    "build/src/rtl/noc_secded16_dec.v",
    "build/src/rtl/noc_secded16_enc.v",
    "build/src/rtl/noc_secded39_dec.v",
    "build/src/rtl/noc_secded39_enc.v",
    "build/src/rtl/noc_select.v",
    "build/src/rtl/noc_table_ram.v",
    "build/src/rtl/noc_tmr_copy.v",
    "build/src/rtl/noc_tmr_reg.v",
    "build/src/rtl/noc_turn_table.v",
    "build/src/rtl/noc_vc_buffer.v",
    "build/src/rtl/noc_vote.v"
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
      "build/src/tb/noc_ref_pkg.sv",
      "build/src/tb/noc_router_tb.sv"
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
      "+test=random +seed=2",
      "+test=ports"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src/tb/noc_ref_pkg.sv",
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
