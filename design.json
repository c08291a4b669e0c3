{
  "top": "mcr",
  "files": [
    "build/base/rtl/mcr_pkg.sv",
    "build/base/rtl/mcr_sync.sv",
    "build/base/rtl/mcr_reset_sync.sv",
    "build/base/rtl/mcr_reset_align.sv",
    "build/base/rtl/mcr_clock_gate.sv",
    "build/base/rtl/mcr_sram_sp256x64.sv",
    "build/base/rtl/mcr_sram_tp256x32.sv",
    "build/base/rtl/mcr_async_fifo.sv",
    "build/base/rtl/mcr_reg_slice.sv",
    "build/base/rtl/mcr_cmd_front.sv",
    "build/base/rtl/mcr_ref_tags.sv",
    "build/base/rtl/mcr_warp_gen.sv",
    "build/base/rtl/mcr_issue.sv",
    "build/base/rtl/mcr_ref_banks.sv",
    "build/base/rtl/mcr_xbar.sv",
    "build/base/rtl/mcr_lane.sv",
    "build/base/rtl/mcr_lane_ctrl.sv",
    "build/base/rtl/mcr_residual.sv",
    "build/base/rtl/mcr_first_pass.sv",
    "build/base/rtl/mcr_mb_buf.sv",
    "build/base/rtl/mcr_deblock_edge.sv",
    "build/base/rtl/mcr_deblock.sv",
    "build/base/rtl/mcr_fill.sv",
    "build/base/rtl/mcr_cfg_link.sv",
    "build/base/rtl/mcr_writer.sv",
    "build/base/rtl/mcr_status.sv",
    "build/base/rtl/mcr.sv"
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
      "build/base/tb/mcr_tb_axi_check.sv",
      "build/base/tb/mcr_tb_axi_mem.sv",
      "build/base/tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bidir",
      "+test=warp +then=chroma",
      "+test=edges",
      "+test=errors",
      "+test=pictures",
      "+test=reset_mem +then=reset_lost",
      "+test=reset_core +then=reset_strobes",
      "+test=reset_both +then=test_reset",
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
