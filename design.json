{
  "top": "mcr",
  "files": [
    "rtl/mcr_pkg.sv",
    "rtl/mcr_sync.sv",
    "rtl/mcr_reset_sync.sv",
    "rtl/mcr_clock_gate.sv",
    "rtl/mcr_sram_sp256x64.sv",
    "rtl/mcr_sram_tp256x32.sv",
    "rtl/mcr_async_fifo.sv",
    "rtl/mcr_reg_slice.sv",
    "rtl/mcr_cmd_front.sv",
    "rtl/mcr_ref_tags.sv",
    "rtl/mcr_warp_gen.sv",
    "rtl/mcr_issue.sv",
    "rtl/mcr_ref_banks.sv",
    "rtl/mcr_xbar.sv",
    "rtl/mcr_lane.sv",
    "rtl/mcr_lane_ctrl.sv",
    "rtl/mcr_residual.sv",
    "rtl/mcr_first_pass.sv",
    "rtl/mcr_mb_buf.sv",
    "rtl/mcr_deblock_edge.sv",
    "rtl/mcr_deblock.sv",
    "rtl/mcr_fill.sv",
    "rtl/mcr_cfg_link.sv",
    "rtl/mcr_writer.sv",
    "rtl/mcr_status.sv",
    "rtl/mcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "tb/mcr_tb_axi_check.sv",
      "tb/mcr_tb_axi_mem.sv",
      "tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bidir",
      "+test=warp",
      "+test=edges",
      "+test=errors",
      "+test=pictures",
      "+test=reset_mem",
      "+test=reset_core",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=backpressure",
      "+test=strong"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mcr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mcr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_mb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}