{
  "top": "alp",
  "files": [
    "rtl/alp_pkg.sv",
    "rtl/alp_clock_gate.sv",
    "rtl/alp_sync.sv",
    "rtl/alp_reset_sync.sv",
    "rtl/alp_reset_local.sv",
    "rtl/alp_clk_rst.sv",
    "rtl/alp_sram_512x64.sv",
    "rtl/alp_sram_512x32.sv",
    "rtl/alp_sram_256x64.sv",
    "rtl/alp_sram_256x32.sv",
    "rtl/alp_async_fifo.sv",
    "rtl/alp_intake.sv",
    "rtl/alp_bank_writer.sv",
    "rtl/alp_banks.sv",
    "rtl/alp_recipe.sv",
    "rtl/alp_sincos.sv",
    "rtl/alp_lane.sv",
    "rtl/alp_demod_ctrl.sv",
    "rtl/alp_demod.sv",
    "rtl/alp_phase.sv",
    "rtl/alp_unwrap.sv",
    "rtl/alp_recip.sv",
    "rtl/alp_solver.sv",
    "rtl/alp_backend.sv",
    "rtl/alp_result_queue.sv",
    "rtl/alp_axi_slave.sv",
    "rtl/alp_regs.sv",
    "rtl/alp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "adc_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alp_tb",
    "files": [
      "tb/alp_model_pkg.sv",
      "tb/alp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=special",
      "+test=malformed",
      "+test=events",
      "+test=recipe_busy",
      "+test=axi_phase",
      "+test=reset_domains",
      "+test=reset_min +seed=1",
      "+test=random +seed=3",
      "+test=stall",
      "+test=abort",
      "+test=reset_crossing +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/alp_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/alp/setup.tcl",
    "sdc": [
      "constraints/alp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
