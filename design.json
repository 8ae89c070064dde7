{
  "top": "mre",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_1p_512x64.sv",
    "rtl/mre_sram_2p_256x32.sv",
    "rtl/mre_sram_2p_256x16.sv",
    "rtl/mre_desc_queue.sv",
    "rtl/mre_group_lookup.sv",
    "rtl/mre_prune.sv",
    "rtl/mre_dispatch.sv",
    "rtl/mre_walker.sv",
    "rtl/mre_bank_alloc.sv",
    "rtl/mre_list_bank.sv",
    "rtl/mre_return_xbar.sv",
    "rtl/mre_enq_lane.sv",
    "rtl/mre_reg_port.sv",
    "rtl/mre_reg_core.sv",
    "rtl/mre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "model/mre_model_pkg.sv",
      "tb/mre_tb_qm.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=registers",
      "+test=descriptors",
      "+test=latency",
      "+test=errors",
      "+test=walk_limit",
      "+test=updates",
      "+test=credits",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=workload",
      "+test=port_mask",
      "+test=mask_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mre_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copies_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
