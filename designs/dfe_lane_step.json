{
  "top": "dfe_lane",
  "files": [
    "build/step/src/rtl/dfe_pkg.sv",
    "build/step/src/rtl/cfg_receiver.sv",
    "build/step/src/rtl/cfg_register.sv",
    "build/step/src/rtl/clock_gate.sv",
    "build/step/src/rtl/clock_mux.sv",
    "build/step/src/rtl/dfe_lane.sv",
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
    "build/step/src/rtl/sync_cell.sv"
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
    "top": "dfe_lane_tb",
    "files": [
      "build/step/src/model/dfe_lane_model.sv",
      "build/step/src/tb/dfe_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reload",
      "+test=gaps",
      "+test=delay_range",
      "+test=fraction",
      "+test=negative_tap",
      "+test=saturate",
      "+test=ring",
      "+test=disable",
      "+test=force",
      "+test=default_step"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/step/src/model/dfe_lane_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfe_lane/config.mk",
    "sdc": [
      "constraints/dfe_lane_func.sdc"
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