{
  "top": "dfe_lane",
  "files": [
    "rtl/dfe_pkg.sv",
    "rtl/cfg_receiver.sv",
    "rtl/cfg_register.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dfe_lane.sv",
    "rtl/lane_acc_phase.sv",
    "rtl/lane_acc_weight.sv",
    "rtl/lane_adapt.sv",
    "rtl/lane_csa.sv",
    "rtl/lane_derive.sv",
    "rtl/lane_history.sv",
    "rtl/lane_node.sv",
    "rtl/lane_resolve.sv",
    "rtl/lane_slicer.sv",
    "rtl/lane_sums.sv",
    "rtl/lane_terms.sv",
    "rtl/lane_window.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_control.sv",
    "rtl/ring_frame.sv",
    "rtl/sync_cell.sv"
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
      "model/dfe_lane_model.sv",
      "tb/dfe_lane_tb.sv"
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
  "model": "model/dfe_lane_model.sv",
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
