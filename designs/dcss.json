{
  "top": "dcss",
  "files": [
    "rtl/dcss_tables_pkg.sv",
    "rtl/round_saturate.sv",
    "rtl/nco.sv",
    "rtl/complex_mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/fir_decimator.sv",
    "rtl/fir_interpolator.sv",
    "rtl/cic_interpolator.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/slot.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_aligner.sv",
    "rtl/input_crossbar.sv",
    "rtl/ahb_subordinate.sv",
    "rtl/register_bridge.sv",
    "rtl/register_file.sv",
    "rtl/ahb_registers.sv",
    "rtl/stack_adder.sv",
    "rtl/dcss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane0_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane1_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane2_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "lane3_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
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
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcss_tb",
    "files": [
      "tb/ahb_manager.sv",
      "tb/dcss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=r2",
      "+test=r5",
      "+test=r16",
      "+test=workload",
      "+test=phases",
      "+test=wander",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=hreset",
      "+test=running_slot",
      "+test=rate_change",
      "+test=late_lane"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcss_model.py",
  "macros": [
    "slot",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dcss/config.mk",
    "sdc": [
      "constraints/dcss_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
