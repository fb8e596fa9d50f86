{
  "top": "isu",
  "files": [
    "rtl/isu_pkg.sv",
    "rtl/isu_sync.sv",
    "rtl/isu_reset_sync.sv",
    "rtl/isu_clock_gate.sv",
    "rtl/isu_regfile.sv",
    "rtl/isu_lane_writeback.sv",
    "rtl/isu_lane_crossbar.sv",
    "rtl/isu_lane.sv",
    "rtl/isu_queue.sv",
    "rtl/isu_scoreboard.sv",
    "rtl/isu_merger.sv",
    "rtl/isu_dispatch.sv",
    "rtl/isu_slot_pipe.sv",
    "rtl/isu_tag_check.sv",
    "rtl/isu_cdc_handshake.sv",
    "rtl/isu_ring.sv",
    "rtl/isu_mbist_ctrl.sv",
    "rtl/isu_control.sv",
    "rtl/isu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "isu_tb",
    "files": [
      "tb/isu_tb_pkg.sv",
      "tb/isu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=contention",
      "+test=random",
      "+test=random +seed=2",
      "+test=resets,reset_write",
      "+test=handshake",
      "+test=ring",
      "+test=errors",
      "+test=bist,bist_start",
      "+test=bist_fail",
      "+test=legality"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/isu_model.py",
  "macros": [
    "isu_lane",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isu/isu.mk",
    "sdc": [
      "sdc/isu.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
