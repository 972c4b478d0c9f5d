{
  "top": "hwq_stop",
  "files": [
    "rtl/hwq_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/stop/*.sv",
    "rtl/hwq_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hwq_tb",
    "instance": "dut.u_stop0",
    "files": [
      "rtl/top/*.sv",
      "rtl/hwq_ring.sv",
      "tb/sram_fault_pkg.sv",
      "tb/fakeregfile_128x64.sv",
      "tb/hwq_ref_model.sv",
      "tb/hwq_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=gateway",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault",
      "+test=resets",
      "+test=reset_crossing",
      "+test=directed",
      "+test=starvation"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/hwq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stop/config.mk",
    "sdc": [
      "flow/sdc/hwq_stop_func.sdc",
      "flow/sdc/hwq_stop_ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stop_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
