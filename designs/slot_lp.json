{
  "top": "slot",
  "files": [
    "build/lp/src/rtl/dcss_tables_pkg.sv",
    "build/lp/src/rtl/round_saturate.sv",
    "build/lp/src/rtl/nco.sv",
    "build/lp/src/rtl/complex_mixer.sv",
    "build/lp/src/rtl/cic_decimator.sv",
    "build/lp/src/rtl/fir_decimator.sv",
    "build/lp/src/rtl/fir_interpolator.sv",
    "build/lp/src/rtl/cic_interpolator.sv",
    "build/lp/src/rtl/sram_2p_256x32.sv",
    "build/lp/src/rtl/sram_1p_256x32.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dcss_tb",
    "files": [
      "build/lp/src/rtl/sync_2ff.sv",
      "build/lp/src/rtl/reset_sync.sv",
      "build/lp/src/rtl/clock_mux.sv",
      "build/lp/src/rtl/lane_buffer.sv",
      "build/lp/src/rtl/lane_aligner.sv",
      "build/lp/src/rtl/input_crossbar.sv",
      "build/lp/src/rtl/ahb_subordinate.sv",
      "build/lp/src/rtl/register_bridge.sv",
      "build/lp/src/rtl/register_file.sv",
      "build/lp/src/rtl/ahb_registers.sv",
      "build/lp/src/rtl/stack_adder.sv",
      "build/lp/src/rtl/dcss.sv",
      "build/lp/src/tb/ahb_manager.sv",
      "build/lp/src/tb/dcss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slot0",
    "plusargs": [
      "+test=r2 +then=auto_realign",
      "+test=r5 +then=far_lane",
      "+test=r16",
      "+test=workload",
      "+test=phases",
      "+test=wander",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=hreset +then=frame_length",
      "+test=running_slot",
      "+test=rate_change",
      "+test=late_lane +then=early_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcss_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slot_lp/config.mk",
    "sdc": [
      "constraints/g150/slot_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
