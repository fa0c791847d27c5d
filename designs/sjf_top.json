{
  "top": "sjf_top",
  "files": [
    "rtl/sjf_pkg.sv",
    "rtl/common/sjf_clock_gate.sv",
    "rtl/common/sjf_mbist.sv",
    "rtl/common/sjf_mem_256x128.sv",
    "rtl/common/sjf_mem_256x64.sv",
    "rtl/common/sjf_mem_32x46.sv",
    "rtl/common/sjf_reset_sync.sv",
    "rtl/common/sjf_ring_node.sv",
    "rtl/common/sjf_sync.sv",
    "rtl/common/sjf_test_port.sv",
    "rtl/slice/sjf_slice.sv",
    "rtl/slice/sjf_slice_arbiter.sv",
    "rtl/slice/sjf_slice_clear.sv",
    "rtl/slice/sjf_slice_insert.sv",
    "rtl/slice/sjf_slice_lookup.sv",
    "rtl/slice/sjf_slice_receiver.sv",
    "rtl/slice/sjf_slice_responder.sv",
    "rtl/slice/sjf_slice_walker.sv",
    "rtl/top/sjf_dispatch.sv",
    "rtl/top/sjf_hash_lane.sv",
    "rtl/top/sjf_ingress.sv",
    "rtl/top/sjf_key_window.sv",
    "rtl/top/sjf_merge.sv",
    "rtl/top/sjf_output_stage.sv",
    "rtl/top/sjf_reset_distribution.sv",
    "rtl/top/sjf_response_receiver.sv",
    "rtl/top/sjf_rob_route.sv",
    "rtl/top/sjf_test_control.sv",
    "rtl/top/sjf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "sjf_tb",
    "files": [
      "tb/sjf_fault_pkg.sv",
      "tb/sjf_ref_pkg.sv",
      "tb/sjf_bench_pkg.sv",
      "tb/sjf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "SJF_SLICE_RTL"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sequences +seed=2",
      "+test=duplicates +seed=3",
      "+test=backpressure +seed=4",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=crossing +seed=6",
      "+test=memtest +seed=7",
      "+test=memtest_traffic +seed=8",
      "+test=cases +seed=9",
      "+test=random +seed=21",
      "+test=random +seed=22 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random +seed=23"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sjf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "sjf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/sjf_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_rows_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
