{
  "top": "pcl",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_regfile.sv",
    "rtl/pcl_ram.sv",
    "rtl/pcl_lane_addr.sv",
    "rtl/pcl_lane_port.sv",
    "rtl/pcl_lane_map.sv",
    "rtl/pcl_lane_ring.sv",
    "rtl/pcl_lane.sv",
    "rtl/pcl_pipe_buffer.sv",
    "rtl/pcl_reset_pipe.sv",
    "rtl/pcl_header_stage.sv",
    "rtl/pcl_result_stage.sv",
    "rtl/pcl_pbus_stage.sv",
    "rtl/pcl_cfg_decoder.sv",
    "rtl/pcl_cfg_encoder.sv",
    "rtl/pcl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcl_tb",
    "files": [
      "tb/pcl_model_pkg.sv",
      "tb/pcl_order_pkg.sv",
      "tb/pcl_bench_pkg.sv",
      "tb/pcl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=staging",
      "+test=bypass",
      "+test=posted",
      "+test=reset_edge",
      "+test=pbus_reset",
      "+test=reset_random +seed=7",
      "+test=malformed",
      "+test=backpressure",
      "+test=write_order",
      "+test=reset_posted",
      "+test=reset_beats"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pcl_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "pcl_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcl.sdc"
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
