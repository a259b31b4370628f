{
  "top": "mesh_port",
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
    "rtl/mesh_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.3,
      "target_ns": 1.3
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "carnac_rtr_tb",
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
      "rtl/carnac_rtr.sv",
      "tb/carnac_ref_pkg.sv",
      "tb/carnac_bench_pkg.sv",
      "tb/carnac_rtr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/secded_vectors.hex"
    ],
    "instance": "dut.u_port_n",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_flit,escape_stream",
      "+test=all_to_all",
      "+test=uniform",
      "+test=resets,local_reset,reset_edge",
      "+test=ecc,counters",
      "+test=route_faults",
      "+test=table_rewrite,route_kept,escape_hop_down",
      "+test=escape,escape_permits,timeout_max,timeout_each_vc",
      "+test=link_down,link_live_toggle,credit_order",
      "+test=corner_cases,queued_alloc,alive_pulse"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/carnac_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mesh_port/config.mk",
    "sdc": [
      "constraints/mesh_port.sdc"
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