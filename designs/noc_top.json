{
  "top": "noc_top",
  "files": [
    "rtl/noc_allocator.v",
    "rtl/noc_arbiter.v",
    "rtl/noc_bist_collar.v",
    "rtl/noc_bist_ctrl.v",
    "rtl/noc_cfg_port.v",
    "rtl/noc_clock_gate.v",
    "rtl/noc_event_counters.v",
    "rtl/noc_fault_map.v",
    "rtl/noc_heartbeat.v",
    "rtl/noc_input_unit.v",
    "rtl/noc_lockup.v",
    "rtl/noc_maintenance.v",
    "rtl/noc_mesh_stage.v",
    "rtl/noc_output_unit.v",
    "rtl/noc_reset_sync.v",
    "rtl/noc_route_compute.v",
    "rtl/noc_route_lookup.v",
    "rtl/noc_router.v",
    "rtl/noc_secded16_dec.v",
    "rtl/noc_secded16_enc.v",
    "rtl/noc_secded39_dec.v",
    "rtl/noc_secded39_enc.v",
    "rtl/noc_select.v",
    "rtl/noc_sync2.v",
    "rtl/noc_table_engine.v",
    "rtl/noc_table_ram.v",
    "rtl/noc_tmr_copy.v",
    "rtl/noc_tmr_reg.v",
    "rtl/noc_top.v",
    "rtl/noc_top_registers.v",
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
      "tb/noc_ref_pkg.sv",
      "tb/noc_top_bench_pkg.sv",
      "tb/noc_top_tb.sv"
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
      "+test=latency"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/noc_ref_pkg.sv",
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
