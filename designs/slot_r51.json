{
  "top": "slot",
  "files": [
    "build/r51/src/rtl/dcss_tables_pkg.sv",
    "build/r51/src/rtl/round_saturate.sv",
    "build/r51/src/rtl/nco.sv",
    "build/r51/src/rtl/complex_mixer.sv",
    "build/r51/src/rtl/cic_decimator.sv",
    "build/r51/src/rtl/fir_decimator.sv",
    "build/r51/src/rtl/fir_interpolator.sv",
    "build/r51/src/rtl/cic_interpolator.sv",
    "build/r51/src/rtl/sram_2p_256x32.sv",
    "build/r51/src/rtl/sram_1p_256x32.sv",
    "build/r51/src/rtl/clock_gate.sv",
    "build/r51/src/rtl/slot.sv"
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
      "build/r51/src/rtl/sync_2ff.sv",
      "build/r51/src/rtl/reset_sync.sv",
      "build/r51/src/rtl/clock_mux.sv",
      "build/r51/src/rtl/lane_buffer.sv",
      "build/r51/src/rtl/lane_aligner.sv",
      "build/r51/src/rtl/input_crossbar.sv",
      "build/r51/src/rtl/ahb_subordinate.sv",
      "build/r51/src/rtl/register_bridge.sv",
      "build/r51/src/rtl/register_file.sv",
      "build/r51/src/rtl/ahb_registers.sv",
      "build/r51/src/rtl/stack_adder.sv",
      "build/r51/src/rtl/dcss.sv",
      "build/r51/src/tb/ahb_manager.sv",
      "build/r51/src/tb/dcss_tb.sv"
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
