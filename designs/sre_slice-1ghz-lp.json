{
  "top": "sre_slice",
  "files": [
    "build/1ghz-lp/src/rtl/sre_pkg.sv",
    "build/1ghz-lp/src/rtl/sre_sync.sv",
    "build/1ghz-lp/src/rtl/sre_clock_gate.sv",
    "build/1ghz-lp/src/rtl/sre_regfile_128x64.sv",
    "build/1ghz-lp/src/rtl/sre_ring_segment.sv",
    "build/1ghz-lp/src/rtl/sre_status_snapshot.sv",
    "build/1ghz-lp/src/rtl/sre_version_compare.sv",
    "build/1ghz-lp/src/rtl/sre_slice_shard.sv",
    "build/1ghz-lp/src/rtl/sre_slice_staging.sv",
    "build/1ghz-lp/src/rtl/sre_slice_bank_queues.sv",
    "build/1ghz-lp/src/rtl/sre_slice_scheduler.sv",
    "build/1ghz-lp/src/rtl/sre_slice_status.sv",
    "build/1ghz-lp/src/rtl/sre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "windlass_sre_tb",
    "files": [
      "build/1ghz-lp/src/rtl/sre_regfile_64x64.sv",
      "build/1ghz-lp/src/rtl/sre_front_ingress.sv",
      "build/1ghz-lp/src/rtl/sre_front_fifo.sv",
      "build/1ghz-lp/src/rtl/sre_front_distributor.sv",
      "build/1ghz-lp/src/rtl/sre_front.sv",
      "build/1ghz-lp/src/rtl/sre_top_controller.sv",
      "build/1ghz-lp/src/rtl/sre_top_settings.sv",
      "build/1ghz-lp/src/rtl/windlass_sre.sv",
      "build/metal/src/tb/sre_tb_*.sv",
      "build/metal/src/tb/windlass_sre_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=journal",
      "+test=drain",
      "+test=storm",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=abort",
      "+test=credit_hold",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/src/tb/sre_tb_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sre_slice/setup.tcl",
    "sdc": [
      "constraints/grade-1ghz.sdc",
      "constraints/sre_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
