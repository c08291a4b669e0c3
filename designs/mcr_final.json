{
  "top": "mcr",
  "files": [
    "build/production/rtl/mcr_pkg.sv",
    "build/production/rtl/mcr_sync.sv",
    "build/production/rtl/mcr_reset_sync.sv",
    "build/production/rtl/mcr_reset_align.sv",
    "build/production/rtl/mcr_clock_gate.sv",
    "build/production/rtl/mcr_sram_sp256x64.sv",
    "build/production/rtl/mcr_sram_tp256x32.sv",
    "build/production/rtl/mcr_async_fifo.sv",
    "build/production/rtl/mcr_reg_slice.sv",
    "build/production/rtl/mcr_cmd_front.sv",
    "build/production/rtl/mcr_ref_tags.sv",
    "build/production/rtl/mcr_warp_gen.sv",
    "build/production/rtl/mcr_issue.sv",
    "build/production/rtl/mcr_ref_banks.sv",
    "build/production/rtl/mcr_xbar.sv",
    "build/production/rtl/mcr_lane.sv",
    "build/production/rtl/mcr_lane_ctrl.sv",
    "build/production/rtl/mcr_residual.sv",
    "build/production/rtl/mcr_first_pass.sv",
    "build/production/rtl/mcr_mb_buf.sv",
    "build/production/rtl/mcr_deblock_edge.sv",
    "build/production/rtl/mcr_strong_filter.sv",
    "build/production/rtl/mcr_deblock.sv",
    "build/production/rtl/mcr_fill.sv",
    "build/production/rtl/mcr_cfg_link.sv",
    "build/production/rtl/mcr_writer.sv",
    "build/production/rtl/mcr_status.sv",
    "build/production/rtl/mcr.sv"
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
      "build/production/tb/mcr_tb_axi_check.sv",
      "build/production/tb/mcr_tb_axi_mem.sv",
      "build/production/tb/mcr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=eco3",
      "+test=bidir +revision=eco3",
      "+test=warp +then=chroma +revision=eco3",
      "+test=edges +revision=eco3",
      "+test=errors +revision=eco3",
      "+test=pictures +revision=eco3",
      "+test=reset_mem +then=reset_lost +revision=eco3",
      "+test=reset_core +then=reset_strobes +revision=eco3",
      "+test=reset_both +then=test_reset +revision=eco3",
      "+test=reset_sweep +revision=eco3",
      "+test=backpressure +revision=eco3",
      "+test=strong +revision=eco3"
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
