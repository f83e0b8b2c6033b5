{
  "top": "mcr_port",
  "files": [
    "rtl/mcr_port.v",
    "rtl/mcr_lane.v",
    "rtl/mcr_buffer.v",
    "rtl/mcr_packer.v",
    "rtl/mcr_crc64.v",
    "rtl/mcr_fec.v",
    "rtl/mcr_flit_out.v",
    "rtl/mcr_reset_sync.v",
    "rtl/mcr_clock_gate.v",
    "rtl/mcr_sram_2p.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mcr_tb",
    "files": [
      "rtl/mcr_top.v",
      "rtl/mcr_ingress.v",
      "rtl/mcr_group_table.v",
      "rtl/mcr_credit.v",
      "rtl/mcr_lane_launch.v",
      "rtl/mcr_return.v",
      "rtl/mcr_axil.v",
      "rtl/mcr_regs.v",
      "tb/mcr_model.sv",
      "tb/mcr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mcr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcr_port/config.mk",
    "sdc": [
      "constraints/mcr_port.sdc"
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
