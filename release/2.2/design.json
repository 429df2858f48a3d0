{
  "top": "nootka_gtc",
  "files": [
    "build/release-2.2/src/rtl/line_control.v",
    "build/release-2.2/src/rtl/stream_in.v",
    "build/release-2.2/src/rtl/correlator.v",
    "build/release-2.2/src/rtl/accumulator.v",
    "build/release-2.2/src/rtl/prefix_adder.v",
    "build/release-2.2/src/rtl/normalizer.v",
    "build/release-2.2/src/rtl/smoother.v",
    "build/release-2.2/src/rtl/warp.v",
    "build/release-2.2/src/rtl/judge.v",
    "build/release-2.2/src/rtl/ring.v",
    "build/release-2.2/src/rtl/sram_sp_512x64.v",
    "build/release-2.2/src/rtl/sram_tp_512x32.v",
    "build/release-2.2/src/rtl/clock_gate.v",
    "build/release-2.2/src/rtl/sync_cell.v",
    "build/release-2.2/src/rtl/reset_sync.v",
    "build/release-2.2/src/rtl/nootka_gtc.v"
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
      "build/release-2.2/bench/tb/nootka_gtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release-2.2/cases"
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
      "+test=frames",
      "+test=saturation",
      "+test=end_order",
      "+test=frames_status"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/release-2.2/bench/model/gtc_model.py",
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
