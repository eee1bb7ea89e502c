{
  "top": "pbf_slice",
  "files": [
    "rtl/pbf_pkg.sv",
    "rtl/pbf_sync.sv",
    "rtl/pbf_clock_gate.sv",
    "rtl/pbf_reset_pipe.sv",
    "rtl/pbf_sram.sv",
    "rtl/pbf_sram_array.sv",
    "rtl/pbf_alu.sv",
    "rtl/pbf_bank_queue.sv",
    "rtl/pbf_response_queue.sv",
    "rtl/pbf_bank.sv",
    "rtl/pbf_ingress.sv",
    "rtl/pbf_rob.sv",
    "rtl/pbf_handshake.sv",
    "rtl/pbf_slice_counters.sv",
    "rtl/pbf_ring_node.sv",
    "rtl/pbf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "pbf_tb",
    "files": [
      "rtl/pbf_arbiter.sv",
      "rtl/pbf_request_xbar.sv",
      "rtl/pbf_response_xbar.sv",
      "rtl/pbf_pt_stage.sv",
      "rtl/pbf_reset_sync.sv",
      "rtl/pbf_reset_tree.sv",
      "rtl/pbf.sv",
      "model/pbf_ref_pkg.sv",
      "tb/pbf_tb.sv"
    ],
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=collisions +seed=3",
      "+test=atomics +seed=4",
      "+test=partial +seed=5",
      "+test=illegal,ownership +seed=6",
      "+test=backpressure +seed=7",
      "+test=ring,ring_backpressure +seed=8",
      "+test=core_reset,read_after_clear +seed=9",
      "+test=ring_reset,ring_release,core_reset_pair +seed=10",
      "+test=overwrite,core_reset_gap +seed=11",
      "+test=cases"
    ],
    "data": [
      "tb/cases.list",
      "tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pbf_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pbf_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design Issues for High-Performance Active Routers (IEEE JSAC, vol. 19, no. 3, 2001)"
    ]
  }
}
