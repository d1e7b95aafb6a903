{
  "top": "rottnest_mshr",
  "files": [
    "rtl/mshr_pkg.sv",
    "rtl/age_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/output_queue.sv",
    "rtl/axi_manager.sv",
    "rtl/fabric_arbiter.sv",
    "rtl/fill_output.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sram_1r1w_32x46.sv",
    "rtl/fill_path.sv",
    "rtl/interference_counters.sv",
    "rtl/miss_alloc.sv",
    "rtl/mshr_table.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/victim_path.sv",
    "rtl/victim_table.sv",
    "rtl/rottnest_mshr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.901,
      "target_ns": 0.901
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
    "top": "rottnest_mshr_tb",
    "files": [
      "tb/mshr_tb_pkg.sv",
      "tb/axi_memory.sv",
      "tb/slice_driver.sv",
      "tb/port_monitor.sv",
      "tb/ring_master.sv",
      "tb/mshr_ref_model.sv",
      "tb/rottnest_mshr_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=merge",
      "+test=dependency",
      "+test=level0",
      "+test=errors",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mshr_ref_model.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
