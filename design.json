{
  "top": "rxc_top",
  "files": [
    "rtl/rxc_crc_pkg.sv",
    "rtl/rxc_sync.sv",
    "rtl/rxc_reset_sync.sv",
    "rtl/rxc_clock_gate.sv",
    "rtl/rxc_ram_2p_128x64.sv",
    "rtl/rxc_ram_1p_64x256.sv",
    "rtl/rxc_capture.sv",
    "rtl/rxc_flit_crc.sv",
    "rtl/rxc_flit_check.sv",
    "rtl/rxc_acknak.sv",
    "rtl/rxc_tlp_parser_chain.sv",
    "rtl/rxc_tlp_parser_front.sv",
    "rtl/rxc_tlp_parser_back.sv",
    "rtl/rxc_tlp_parser_stream.sv",
    "rtl/rxc_tlp_parser.sv",
    "rtl/rxc_ecrc.sv",
    "rtl/rxc_credit.sv",
    "rtl/rxc_data_buffer.sv",
    "rtl/rxc_header_queue.sv",
    "rtl/rxc_classifier.sv",
    "rtl/rxc_header_log.sv",
    "rtl/rxc_registers.sv",
    "rtl/rxc_ring_node.sv",
    "rtl/rxc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rxc_tb",
    "files": [
      "tb/rxc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=replay",
      "+test=errors",
      "+test=credits",
      "+test=stalls",
      "+test=resets",
      "+test=ringreset",
      "+test=ring",
      "+test=ecrc",
      "+test=guards",
      "+test=meets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxc_func.sdc"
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
