{
  "top": "mcr",
  "files": [
    "build/final/rtl/mcr_pkg.sv",
    "build/final/rtl/mcr_sync.sv",
    "build/final/rtl/mcr_reset_sync.sv",
    "build/final/rtl/mcr_clock_gate.sv",
    "build/final/rtl/mcr_sram_sp256x64.sv",
    "build/final/rtl/mcr_sram_tp256x32.sv",
    "build/final/rtl/mcr_async_fifo.sv",
    "build/final/rtl/mcr_reg_slice.sv",
    "build/final/rtl/mcr_cmd_front.sv",
    "build/final/rtl/mcr_ref_tags.sv",
    "build/final/rtl/mcr_warp_gen.sv",
    "build/final/rtl/mcr_issue.sv",
    "build/final/rtl/mcr_ref_banks.sv",
    "build/final/rtl/mcr_xbar.sv",
    "build/final/rtl/mcr_lane.sv",
    "build/final/rtl/mcr_lane_ctrl.sv",
    "build/final/rtl/mcr_residual.sv",
    "build/final/rtl/mcr_first_pass.sv",
    "build/final/rtl/mcr_mb_buf.sv",
    "build/final/rtl/mcr_deblock_edge.sv",
    "build/final/rtl/mcr_strong_filter.sv",
    "build/final/rtl/mcr_deblock.sv",
    "build/final/rtl/mcr_fill.sv",
    "build/final/rtl/mcr_cfg_link.sv",
    "build/final/rtl/mcr_writer.sv",
    "build/final/rtl/mcr_status.sv",
    "build/final/rtl/mcr.sv"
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
      "+test=workload +revision=final",
      "+test=bidir +revision=final",
      "+test=warp +revision=final",
      "+test=edges +revision=final",
      "+test=errors +revision=final",
      "+test=pictures +revision=final",
      "+test=reset_mem +revision=final",
      "+test=reset_core +revision=final",
      "+test=reset_both +revision=final",
      "+test=reset_sweep +revision=final",
      "+test=backpressure +revision=final",
      "+test=strong +revision=final"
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
