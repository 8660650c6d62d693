{
  "top": "noc_top",
  "files": [
    "build/src/rtl/noc_allocator.v",
    "build/src/rtl/noc_arbiter.v",
    "build/src/rtl/noc_bist_collar.v",
    "build/src/rtl/noc_bist_ctrl.v",
    "build/src/rtl/noc_cfg_port.v",
    "build/src/rtl/noc_clock_gate.v",
    "build/src/rtl/noc_event_counters.v",
    "build/src/rtl/noc_fault_map.v",
    "build/src/rtl/noc_heartbeat.v",
    "build/src/rtl/noc_input_unit.v",
    "build/src/rtl/noc_lockup.v",
    "build/src/rtl/noc_maintenance.v",
    "build/src/rtl/noc_mesh_stage.v",
    "build/src/rtl/noc_output_unit.v",
    "build/src/rtl/noc_reset_sync.v",
    "build/src/rtl/noc_route_compute.v",
    "build/src/rtl/noc_route_lookup.v",
    "build/src/rtl/noc_router.v",
    "build/src/rtl/noc_secded16_dec.v",
    "build/src/rtl/noc_secded16_enc.v",
    "build/src/rtl/noc_secded39_dec.v",
    "build/src/rtl/noc_secded39_enc.v",
    "build/src/rtl/noc_select.v",
    "build/src/rtl/noc_sync2.v",
    "build/src/rtl/noc_table_engine.v",
    "build/src/rtl/noc_table_ram.v",
    "build/src/rtl/noc_tmr_copy.v",
    "build/src/rtl/noc_tmr_reg.v",
    "build/src/rtl/noc_top.v",
    "build/src/rtl/noc_top_registers.v",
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
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_noc_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noc_top_tb",
    "files": [
      "build/src/tb/noc_ref_pkg.sv",
      "build/src/tb/noc_top_bench_pkg.sv",
      "build/src/tb/noc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=workload",
      "+test=reach",
      "+test=faults",
      "+test=config",
      "+test=resets",
      "+test=bist",
      "+test=revive",
      "+test=random +seed=1",
      "+test=latency",
      "+test=counters"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/src/tb/noc_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "noc_router"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/noc_top/config.mk",
    "sdc": [
      "flow/noc_top/func.sdc"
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
