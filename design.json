{
  "top": "mcr_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcr_tb",
    "files": [
      "tb/mcr_model.sv",
      "tb/mcr_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=latency",
      "+test=groups",
      "+test=credits",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=counters",
      "+test=enables",
      "+test=workload",
      "+test=load_fit,buffer_stall,launch_together",
      "+test=test_pins,access_waiting,reset_edge,read_waits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mcr_model.sv",
  "macros": [
    "mcr_port",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcr_top/config.mk",
    "sdc": [
      "constraints/mcr_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_flit_cycles",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PCI Express Base Specification, Revision 6.0"
    ]
  }
}
