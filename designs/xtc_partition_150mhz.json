{
  "top": "xtc_partition",
  "files": [
    "rtl/common/xtc_clock_gate.v",
    "rtl/common/xtc_reset_sync.v",
    "rtl/common/xtc_sram_256x16.v",
    "rtl/common/xtc_sram_256x48.v",
    "rtl/common/xtc_staging_reset.v",
    "rtl/common/xtc_sync.v",
    "rtl/partition/xtc_bank_ctrl.v",
    "rtl/partition/xtc_cancel.v",
    "rtl/partition/xtc_coef_ctrl.v",
    "rtl/partition/xtc_part_active.v",
    "rtl/partition/xtc_part_ports.v",
    "rtl/partition/xtc_part_ring_node.v",
    "rtl/partition/xtc_part_shot.v",
    "rtl/partition/xtc_part_staging.v",
    "rtl/partition/xtc_partition.v",
    "rtl/partition/xtc_readback.v",
    "rtl/partition/xtc_replica.v",
    "rtl/partition/xtc_window.v",
    "rtl/partition/xtc_zone_stats.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.666
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sorrento_xtc_tb",
    "files": [
      "rtl/top/sorrento_xtc.v",
      "rtl/top/xtc_commit_ctrl.v",
      "rtl/top/xtc_exchange.v",
      "rtl/top/xtc_input_regs.v",
      "rtl/top/xtc_output_regs.v",
      "rtl/top/xtc_rb_queue.v",
      "rtl/top/xtc_rb_queues.v",
      "rtl/top/xtc_ring_entry.v",
      "rtl/top/xtc_ring_return.v",
      "rtl/top/xtc_shot_ctrl.v",
      "rtl/top/xtc_status_cross.v",
      "rtl/top/xtc_top_ring_node.v",
      "rtl/top/xtc_update_engine.v",
      "tb/sorrento_xtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_fast"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +cases=tests/cases_fast",
      "+test=reset_core_1 +cases=tests/cases_fast",
      "+test=reset_core_2 +cases=tests/cases_fast",
      "+test=reset_ring_1 +cases=tests/cases_fast",
      "+test=reset_ring_3 +cases=tests/cases_fast",
      "+test=reset_min_1 +verilator+rand+reset+2 +verilator+seed+5 +cases=tests/cases_fast",
      "+test=framing_1 +cases=tests/cases_fast",
      "+test=framing_3 +cases=tests/cases_fast",
      "+test=commit_sweep +cases=tests/cases_fast",
      "+test=lag_edges_1 +cases=tests/cases_fast",
      "+test=lag_edges_2 +cases=tests/cases_fast",
      "+test=ring_regs +cases=tests/cases_fast"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/xtc_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
