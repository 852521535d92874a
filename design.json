{
  "top": "xbar_top",
  "files": [
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_sram.sv",
    "rtl/xbar_mbist.sv",
    "rtl/xbar_desc_fifo.sv",
    "rtl/xbar_ingress.sv",
    "rtl/xbar_credit_return.sv",
    "rtl/xbar_link_scheduler.sv",
    "rtl/xbar_rowgroup.sv",
    "rtl/xbar_sync.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_link_receiver.sv",
    "rtl/xbar_output_scheduler.sv",
    "rtl/xbar_egress.sv",
    "rtl/xbar_config_unit.sv",
    "rtl/xbar_tap.sv",
    "rtl/xbar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "tb/xbar_tb_pkg.sv",
      "tb/xbar_tb_tap.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mixed",
      "+test=blocking",
      "+test=starvation",
      "+test=ready",
      "+test=malformed",
      "+test=config",
      "+test=reset",
      "+test=mbist",
      "+test=mbist +sram_fault=u_rowgroup2",
      "+test=mbist +sram_fault=dut"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeregfile_128x64",
    "xbar_rowgroup"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar_top/config.mk",
    "sdc": [
      "flow/xbar_top/xbar_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occupancy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
