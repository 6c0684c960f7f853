{
  "top": "pfu",
  "files": [
    "rtl/pfu_sync.sv",
    "rtl/pfu_reset_sync.sv",
    "rtl/pfu_clock_gate.sv",
    "rtl/pfu_sram_2p_64x64.sv",
    "rtl/pfu_sram_1p_64x21.sv",
    "rtl/pfu_ingress_buffer.sv",
    "rtl/pfu_route_table.sv",
    "rtl/pfu_ingress.sv",
    "rtl/pfu_egress.sv",
    "rtl/pfu_port.sv",
    "rtl/pfu_allocator.sv",
    "rtl/pfu_crossbar.sv",
    "rtl/pfu_axi_slave.sv",
    "rtl/pfu_csr.sv",
    "rtl/pfu_mbist.sv",
    "rtl/pfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "axi_clk",
      "period_ns": 1.33334,
      "target_ns": 1.33334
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
    "top": "pfu_tb",
    "files": [
      "model/pfu_ref.sv",
      "tb/pfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck=gport2uportuingressubuffergbank1usramumacro +sram_stuck_bit=37 +sram_stuck_value=1",
      "+test=resets",
      "+test=config",
      "+test=errors",
      "+test=partition_end",
      "+test=starve",
      "+test=single",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfu_ref.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pfu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
