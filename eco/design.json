{
  "top": "hdec",
  "files": [
    "build/hdec_eco/src/rtl/hdec_pkg.sv",
    "build/hdec_eco/src/rtl/hdec.sv",
    "build/hdec_eco/src/rtl/hdec_bank.sv",
    "build/hdec_eco/src/rtl/hdec_blocked.sv",
    "build/hdec_eco/src/rtl/hdec_clock_gate.sv",
    "build/hdec_eco/src/rtl/hdec_dispatch.sv",
    "build/hdec_eco/src/rtl/hdec_egress.sv",
    "build/hdec_eco/src/rtl/hdec_hsiao_39_32_dec.sv",
    "build/hdec_eco/src/rtl/hdec_hsiao_39_32_enc.sv",
    "build/hdec_eco/src/rtl/hdec_hsiao_64_57_dec.sv",
    "build/hdec_eco/src/rtl/hdec_hsiao_64_57_enc.sv",
    "build/hdec_eco/src/rtl/hdec_huffman.sv",
    "build/hdec_eco/src/rtl/hdec_ingress.sv",
    "build/hdec_eco/src/rtl/hdec_lane.sv",
    "build/hdec_eco/src/rtl/hdec_lane_bytes.sv",
    "build/hdec_eco/src/rtl/hdec_lane_emit.sv",
    "build/hdec_eco/src/rtl/hdec_lane_feed.sv",
    "build/hdec_eco/src/rtl/hdec_lane_fifo.sv",
    "build/hdec_eco/src/rtl/hdec_lane_insert.sv",
    "build/hdec_eco/src/rtl/hdec_lane_lookup.sv",
    "build/hdec_eco/src/rtl/hdec_lane_pack.sv",
    "build/hdec_eco/src/rtl/hdec_lane_parser.sv",
    "build/hdec_eco/src/rtl/hdec_regs.sv",
    "build/hdec_eco/src/rtl/hdec_reset_sync.sv",
    "build/hdec_eco/src/rtl/hdec_rf_32x46.sv",
    "build/hdec_eco/src/rtl/hdec_ring.sv",
    "build/hdec_eco/src/rtl/hdec_sram_2048x39.sv",
    "build/hdec_eco/src/rtl/hdec_sram_256x128.sv",
    "build/hdec_eco/src/rtl/hdec_sram_256x34.sv",
    "build/hdec_eco/src/rtl/hdec_sram_256x64.sv",
    "build/hdec_eco/src/rtl/hdec_static.sv",
    "build/hdec_eco/src/rtl/hdec_sync.sv",
    "build/hdec_eco/src/rtl/hdec_table_mgr.sv",
    "build/hdec_eco/src/rtl/hdec_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "hdec_tb",
    "files": [
      "build/hdec_eco/src/tb/hdec_port_check.sv",
      "build/hdec_eco/src/tb/hdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=huffman",
      "+test=shared_bank",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ecc",
      "+test=blocked",
      "+test=close",
      "+test=static_load",
      "+test=malformed",
      "+test=order",
      "+test=edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdec_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x34",
    "fakeregfile_32x46",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "decode_bytes_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
