{
  "top": "wolin_mxb",
  "files": [
    "rtl/mxb_pkg.sv",
    "rtl/mxb_allocator.sv",
    "rtl/mxb_channel_pair.sv",
    "rtl/mxb_channel_request_queue.sv",
    "rtl/mxb_channel_response_ingress.sv",
    "rtl/mxb_clock_gate.sv",
    "rtl/mxb_clocking.sv",
    "rtl/mxb_config.sv",
    "rtl/mxb_port_ingress.sv",
    "rtl/mxb_port_region.sv",
    "rtl/mxb_reorder_buffer.sv",
    "rtl/mxb_reorder_queue.sv",
    "rtl/mxb_request_buffer.sv",
    "rtl/mxb_response_lane.sv",
    "rtl/mxb_ring_node.sv",
    "rtl/mxb_sram_1p_64x256.sv",
    "rtl/mxb_sram_2p_64x64.sv",
    "rtl/mxb_sync2.sv",
    "rtl/wolin_mxb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "xbar_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "xbar_rst_n",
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
    "top": "wolin_mxb_tb",
    "files": [
      "model/mxb_ref_model.sv",
      "tb/wolin_mxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=11",
      "+test=mixed +seed=12 +ring_phase_ps=2711",
      "+test=backpressure +seed=13",
      "+test=latency +seed=14",
      "+test=ring +seed=15",
      "+test=reset_xbar +seed=16",
      "+test=reset_ring +seed=17",
      "+test=reset_both +seed=18 +verilator+rand+reset+2 +verilator+seed+18",
      "+test=reset_sweep +seed=19",
      "+test=hotspot +seed=20",
      "+test=reset_edge +seed=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxb_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
