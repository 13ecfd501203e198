{
  "top": "slot",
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
    "rtl/slot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "rtl/dcss.sv",
      "tb/ahb_manager.sv",
      "tb/dcss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slot0",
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
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/slot/config.mk",
    "sdc": [
      "constraints/slot_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
