{
  "top": "tce_source",
  "files": [
    "rtl/tce_sync.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_clock_mux.sv",
    "rtl/source_config.sv",
    "rtl/record_decoder.sv",
    "rtl/branch_encoder.sv",
    "rtl/address_encoder.sv",
    "rtl/packet_formatter.sv",
    "rtl/byte_packer.sv",
    "rtl/async_fifo.sv",
    "rtl/tce_source.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938086,
      "target_ns": 0.938086
    },
    {
      "port": "clk_src",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_scan",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_src_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_top_tb",
    "files": [
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/tce_bucket_ram.sv",
      "rtl/tce_history_ram.sv",
      "rtl/word_hash.sv",
      "rtl/source_queue.sv",
      "rtl/merge_arbiter.sv",
      "rtl/top_config.sv",
      "rtl/bucket_table.sv",
      "rtl/candidate_select.sv",
      "rtl/history_banks.sv",
      "rtl/match_lanes.sv",
      "rtl/token_packer.sv",
      "rtl/output_buffer.sv",
      "rtl/tce_top.sv",
      "tb/tce_tb_pkg.sv",
      "tb/tce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_source0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=source_reset",
      "+test=core_reset",
      "+test=overload",
      "+test=burst",
      "+test=backpressure",
      "+test=config",
      "+test=atom_packets",
      "+test=random +seed=1",
      "+test=address_full",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tce_source.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
