{
  "top": "nootka_gtc",
  "files": [
    "rtl/line_control.v",
    "rtl/stream_in.v",
    "rtl/correlator.v",
    "rtl/accumulator.v",
    "rtl/prefix_adder.v",
    "rtl/normalizer.v",
    "rtl/smoother.v",
    "rtl/warp.v",
    "rtl/judge.v",
    "rtl/ring.v",
    "rtl/sram_sp_512x64.v",
    "rtl/sram_tp_512x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/nootka_gtc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "nootka_gtc_tb",
    "files": [
      "tb/nootka_gtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=frame_end",
      "+test=settings",
      "+test=edges",
      "+test=numerics",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/gtc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nootka_gtc/setup.tcl",
    "sdc": [
      "constraints/nootka_gtc.func.sdc",
      "constraints/nootka_gtc.shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
