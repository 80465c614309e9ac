{
  "top": "csirx",
  "files": [
    "rtl/macros/fakeregfile_64x64.v",
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/csirx_sync.sv",
    "rtl/csirx_reset_sync.sv",
    "rtl/csirx_clock_gate.sv",
    "rtl/csirx_fifo_ram.sv",
    "rtl/csirx_ctx_ram.sv",
    "rtl/csirx_lane_align.sv",
    "rtl/csirx_beat_pack.sv",
    "rtl/csirx_port_fifo.sv",
    "rtl/csirx_arbiter.sv",
    "rtl/csirx_read_merge.sv",
    "rtl/csirx_hdr_decode.sv",
    "rtl/csirx_crc16.sv",
    "rtl/csirx_ctx_store.sv",
    "rtl/csirx_unpack.sv",
    "rtl/csirx_out_pack.sv",
    "rtl/csirx_out_stage.sv",
    "rtl/csirx_engine.sv",
    "rtl/csirx_regs.sv",
    "rtl/csirx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "p0_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p1_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p2_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p3_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p4_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p5_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p6_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "p7_byte_clk",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "p0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csirx_tb",
    "files": [
      "model/csirx_ref_pkg.sv",
      "tb/csirx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unpack",
      "+test=context",
      "+test=backpressure",
      "+test=stopped_clock",
      "+test=port_resets",
      "+test=resets",
      "+test=errors",
      "+test=registers",
      "+test=lanes",
      "+test=channels",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csirx_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/csirx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
