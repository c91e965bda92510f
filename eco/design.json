{
  "top": "ubr_engine",
  "files": [
    "build/eco/src/rtl/ubr_pkg.sv",
    "build/eco/src/rtl/ubr_align.sv",
    "build/eco/src/rtl/ubr_clock_gate.sv",
    "build/eco/src/rtl/ubr_cmd_fifo.sv",
    "build/eco/src/rtl/ubr_engine.sv",
    "build/eco/src/rtl/ubr_history.sv",
    "build/eco/src/rtl/ubr_host.sv",
    "build/eco/src/rtl/ubr_input.sv",
    "build/eco/src/rtl/ubr_mac.sv",
    "build/eco/src/rtl/ubr_mbist.sv",
    "build/eco/src/rtl/ubr_mixer.sv",
    "build/eco/src/rtl/ubr_nco.sv",
    "build/eco/src/rtl/ubr_pass_sched.sv",
    "build/eco/src/rtl/ubr_power.sv",
    "build/eco/src/rtl/ubr_reconfig.sv",
    "build/eco/src/rtl/ubr_regs.sv",
    "build/eco/src/rtl/ubr_reset_sync.sv",
    "build/eco/src/rtl/ubr_reset_mux.sv",
    "build/eco/src/rtl/ubr_ring_node.sv",
    "build/eco/src/rtl/ubr_sram_256x16.sv",
    "build/eco/src/rtl/ubr_sram_256x32.sv",
    "build/eco/src/rtl/ubr_status_sync.sv",
    "build/eco/src/rtl/ubr_sync.sv",
    "build/eco/src/rtl/ubr_xfade.sv",
    "build/eco/src/rtl/ubr_xrst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.52,
      "target_ns": 7.52
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ubr_tb",
    "files": [
      "tests/cases/ubr_profiles_pkg.sv",
      "tb/ubr_model_pkg.sv",
      "tb/ubr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload +core_phase_ns=0.87",
      "+test=bringup +core_phase_ns=2.31",
      "+test=retune_offsets +core_phase_ns=5.06",
      "+test=frame_race +core_phase_ns=3.77",
      "+test=resets +core_phase_ns=6.43",
      "+test=rate +core_phase_ns=1.19",
      "+test=power +core_phase_ns=4.58",
      "+test=enable_window +core_phase_ns=0.33",
      "+test=disable_fade +core_phase_ns=6.91",
      "+test=saturation +core_phase_ns=2.84",
      "+test=test_mode +core_phase_ns=5.62",
      "+test=memory_test +core_phase_ns=1.73 +mbist_faults=1:0:sa1:0:31,4-39,40:2:sa1:37:20,40:4:sa1:37:3,41:1:mask:0:9,41:3:sa1:200:30,42:5:sa1:255:15"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ubr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/ubr_engine.sdc",
      "constraints/ubr_engine_bist_select.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
