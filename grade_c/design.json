{
  "top": "bottom_tracker",
  "files": [
    "build/grade_c/src/rtl/tracker_pkg.sv",
    "build/grade_c/src/rtl/clock_gate.sv",
    "build/grade_c/src/rtl/sync_cell.sv",
    "build/grade_c/src/rtl/reset_sync.sv",
    "build/grade_c/src/rtl/sram_256x64.sv",
    "build/grade_c/src/rtl/sram_256x32.sv",
    "build/grade_c/src/rtl/host_registers.sv",
    "build/grade_c/src/rtl/settings_crossing.sv",
    "build/grade_c/src/rtl/event_crossing.sv",
    "build/grade_c/src/rtl/stream_input.sv",
    "build/grade_c/src/rtl/cfar_lane.sv",
    "build/grade_c/src/rtl/peak_writer.sv",
    "build/grade_c/src/rtl/peak_bank.sv",
    "build/grade_c/src/rtl/vote_sequencer.sv",
    "build/grade_c/src/rtl/vote_window.sv",
    "build/grade_c/src/rtl/vote_counter.sv",
    "build/grade_c/src/rtl/bottom_picker.sv",
    "build/grade_c/src/rtl/seabed_store.sv",
    "build/grade_c/src/rtl/record_output.sv",
    "build/grade_c/src/rtl/bottom_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.88,
      "target_ns": 5.88
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bottom_tracker_tb",
    "files": [
      "build/grade_c/src/model/tracker_model.sv",
      "build/grade_c/src/tb/bottom_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=1",
      "+test=settings +seed=1",
      "+test=framing +seed=1",
      "+test=lengths +seed=1",
      "+test=edges+seabed +seed=1",
      "+test=resets +seed=1",
      "+test=capture +seed=1",
      "+test=alarm +seed=1",
      "+test=alarm_order +seed=1",
      "+test=alarm_resets +seed=1",
      "+test=ping_number +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracker_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bottom_tracker_170.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ping_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
