{
  "top": "dfe_top",
  "files": [
    "build/step/src/rtl/dfe_pkg.sv",
    "build/step/src/rtl/capture_buffer.sv",
    "build/step/src/rtl/cfg_receiver.sv",
    "build/step/src/rtl/cfg_register.sv",
    "build/step/src/rtl/clock_gate.sv",
    "build/step/src/rtl/clock_mux.sv",
    "build/step/src/rtl/dfe_lane.sv",
    "build/step/src/rtl/dfe_top.sv",
    "build/step/src/rtl/lane_acc_phase.sv",
    "build/step/src/rtl/lane_acc_weight.sv",
    "build/step/src/rtl/lane_adapt.sv",
    "build/step/src/rtl/lane_csa.sv",
    "build/step/src/rtl/lane_derive.sv",
    "build/step/src/rtl/lane_history.sv",
    "build/step/src/rtl/lane_node.sv",
    "build/step/src/rtl/lane_resolve.sv",
    "build/step/src/rtl/lane_slicer.sv",
    "build/step/src/rtl/lane_sums.sv",
    "build/step/src/rtl/lane_terms.sv",
    "build/step/src/rtl/lane_window.sv",
    "build/step/src/rtl/reset_sync.sv",
    "build/step/src/rtl/ring_control.sv",
    "build/step/src/rtl/ring_frame.sv",
    "build/step/src/rtl/root_node.sv",
    "build/step/src/rtl/sram_256x128.sv",
    "build/step/src/rtl/sync_cell.sv",
    "build/step/src/rtl/top_feeder.sv",
    "build/step/src/rtl/top_output.sv",
    "build/step/src/rtl/top_ring_return.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "rclk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "drst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfe_top_tb",
    "files": [
      "build/step/src/model/dfe_lane_model.sv",
      "build/step/src/model/top_root_model.sv",
      "build/step/src/model/dfe_top_model.sv",
      "build/step/src/tb/top_channel.sv",
      "build/step/src/tb/dfe_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=capture",
      "+test=resets",
      "+test=ring",
      "+test=gaps",
      "+test=disable",
      "+test=default_step",
      "+test=default_step_noise",
      "+test=default_step_reflection",
      "+test=step_resets"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/step/src/model/dfe_top_model.sv",
  "macros": [
    "dfe_lane",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_top/config.mk",
    "sdc": [
      "constraints/dfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}