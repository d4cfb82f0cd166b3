{
  "top": "demod",
  "files": [
    "rtl/lane/demod_tables_pkg.sv",
    "rtl/lane/demod_agc.sv",
    "rtl/lane/demod_back_end.sv",
    "rtl/lane/demod_decision_stage.sv",
    "rtl/lane/demod_feedback_filter.sv",
    "rtl/lane/demod_feedforward_filter.sv",
    "rtl/lane/demod_front_end.sv",
    "rtl/lane/demod_interpolator.sv",
    "rtl/lane/demod_lane.sv",
    "rtl/lane/demod_lane_control.sv",
    "rtl/lane/demod_lane_input.sv",
    "rtl/lane/demod_matched_filter.sv",
    "rtl/lane/demod_mbist.sv",
    "rtl/lane/demod_slicer.sv",
    "rtl/lane/demod_timing_loop.sv",
    "rtl/common/demod_clamp.sv",
    "rtl/common/demod_clock_gate.sv",
    "rtl/common/demod_fifo.sv",
    "rtl/common/demod_sram_1r1w.sv",
    "rtl/common/demod_sync.sv",
    "rtl/top/demod.sv",
    "rtl/top/demod_adc_stage.sv",
    "rtl/top/demod_input_hub.sv",
    "rtl/top/demod_output_merge.sv",
    "rtl/top/demod_packet_decoder.sv",
    "rtl/top/demod_regs.sv",
    "rtl/top/demod_status.sv",
    "rtl/top/demod_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc_clk",
      "period_ns": 2.962,
      "target_ns": 2.962
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "demod_lane",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/demod.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
