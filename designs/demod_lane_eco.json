{
  "top": "demod_lane",
  "files": [
    "build/eco/src/rtl/lane/demod_tables_pkg.sv",
    "build/eco/src/rtl/lane/demod_agc.sv",
    "build/eco/src/rtl/lane/demod_back_end.sv",
    "build/eco/src/rtl/lane/demod_decision_stage.sv",
    "build/eco/src/rtl/lane/demod_feedback_filter.sv",
    "build/eco/src/rtl/lane/demod_feedforward_filter.sv",
    "build/eco/src/rtl/lane/demod_front_end.sv",
    "build/eco/src/rtl/lane/demod_interpolator.sv",
    "build/eco/src/rtl/lane/demod_lane.sv",
    "build/eco/src/rtl/lane/demod_lane_control.sv",
    "build/eco/src/rtl/lane/demod_lane_input.sv",
    "build/eco/src/rtl/lane/demod_matched_filter.sv",
    "build/eco/src/rtl/lane/demod_mbist.sv",
    "build/eco/src/rtl/lane/demod_slicer.sv",
    "build/eco/src/rtl/lane/demod_timing_loop.sv",
    "build/eco/src/rtl/common/demod_clamp.sv",
    "build/eco/src/rtl/common/demod_clock_gate.sv",
    "build/eco/src/rtl/common/demod_fifo.sv",
    "build/eco/src/rtl/common/demod_sram_1r1w.sv",
    "build/eco/src/rtl/common/demod_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "demod_tb",
    "files": [
      "build/eco/src/rtl/top/demod.sv",
      "build/eco/src/rtl/top/demod_adc_stage.sv",
      "build/eco/src/rtl/top/demod_input_hub.sv",
      "build/eco/src/rtl/top/demod_output_merge.sv",
      "build/eco/src/rtl/top/demod_packet_decoder.sv",
      "build/eco/src/rtl/top/demod_regs.sv",
      "build/eco/src/rtl/top/demod_status.sv",
      "build/eco/src/rtl/top/demod_tap.sv",
      "build/eco/src/tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=acquire256",
      "+test=bursts",
      "+test=saturation",
      "+test=resets",
      "+test=lane1",
      "+test=config",
      "+test=backpressure",
      "+test=bist",
      "+test=bist +sram_fault=u_lane1.u_dfe_taps_a",
      "+test=tap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/demod_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/demod_lane.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
