{
  "top": "tce_top",
  "files": [
    "rtl/macros/fakeram_256x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_clock_mux.sv",
    "rtl/tce_bucket_ram.sv",
    "rtl/tce_history_ram.sv",
    "rtl/source_config.sv",
    "rtl/record_decoder.sv",
    "rtl/branch_encoder.sv",
    "rtl/address_encoder.sv",
    "rtl/packet_formatter.sv",
    "rtl/byte_packer.sv",
    "rtl/async_fifo.sv",
    "rtl/tce_source.sv",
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
    "rtl/tce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.938086,
      "target_ns": 0.938086
    },
    {
      "port": "clk_src0",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_src1",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_src2",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "clk_src3",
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
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_src0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_src1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_src2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_src3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_top_tb",
    "files": [
      "tb/tce_tb_pkg.sv",
      "tb/tce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=source_reset",
      "+test=core_reset",
      "+test=merge_age",
      "+test=burst",
      "+test=backpressure",
      "+test=config",
      "+test=matches",
      "+test=random +seed=2",
      "+test=timestamp_enable",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "tce_source"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tce_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compressor_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
