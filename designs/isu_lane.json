{
  "top": "isu_lane",
  "files": [
    "rtl/isu_pkg.sv",
    "rtl/isu_clock_gate.sv",
    "rtl/isu_regfile.sv",
    "rtl/isu_lane_writeback.sv",
    "rtl/isu_lane_crossbar.sv",
    "rtl/isu_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "isu_tb",
    "files": [
      "rtl/isu_sync.sv",
      "rtl/isu_reset_sync.sv",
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
      "rtl/isu.sv",
      "tb/isu_tb_pkg.sv",
      "tb/isu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "spec": "doc/plan.rst",
  "model": "model/isu_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/isu_lane/isu_lane.mk",
    "sdc": [
      "sdc/isu_lane.sdc"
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
