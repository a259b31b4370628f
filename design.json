{
  "top": "carnac_rtr",
  "files": [
    "rtl/carnac_pkg.sv",
    "rtl/lib/buffer_ram.sv",
    "rtl/lib/table_ram.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/ecc_decode72.sv",
    "rtl/ecc_encode72.sv",
    "rtl/route_compute.sv",
    "rtl/vc_queue.sv",
    "rtl/port_input_credit.sv",
    "rtl/port_input.sv",
    "rtl/port_output.sv",
    "rtl/link_state.sv",
    "rtl/port_counters.sv",
    "rtl/mesh_port.sv",
    "rtl/local_port.sv",
    "rtl/rr_arbiter.sv",
    "rtl/vc_alloc.sv",
    "rtl/switch_alloc.sv",
    "rtl/crossbar.sv",
    "rtl/reg_frontend.sv",
    "rtl/reg_core.sv",
    "rtl/carnac_rtr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.3,
      "target_ns": 1.3
    },
    {
      "port": "reg_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "carnac_rtr_tb",
    "files": [
      "tb/carnac_ref_pkg.sv",
      "tb/carnac_bench_pkg.sv",
      "tb/carnac_rtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/secded_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_flit,escape_stream",
      "+test=all_to_all,pointer_lock",
      "+test=uniform",
      "+test=resets,local_reset,reset_edge,reg_reset_read",
      "+test=ecc,counters,route_faults",
      "+test=table_rewrite,escape_hop_down,route_kept",
      "+test=all_to_all_histories,pointer_lock_second",
      "+test=escape,escape_permits,timeout_max,timeout_each_vc",
      "+test=link_down,link_live_toggle,credit_order",
      "+test=corner_cases,queued_alloc,alive_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/carnac_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "mesh_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/carnac_rtr/config.mk",
    "sdc": [
      "constraints/carnac_rtr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}