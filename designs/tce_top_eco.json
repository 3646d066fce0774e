{
  "top": "tce_top",
  "files": [
    "build/eco/tree/rtl/macros/fakeram_256x64.sv",
    "build/eco/tree/rtl/macros/fakeregfile_128x64.sv",
    "build/eco/tree/rtl/tce_sync.sv",
    "build/eco/tree/rtl/tce_reset_sync.sv",
    "build/eco/tree/rtl/tce_clock_gate.sv",
    "build/eco/tree/rtl/tce_clock_mux.sv",
    "build/eco/tree/rtl/tce_bucket_ram.sv",
    "build/eco/tree/rtl/tce_history_ram.sv",
    "build/eco/tree/rtl/source_config.sv",
    "build/eco/tree/rtl/record_decoder.sv",
    "build/eco/tree/rtl/branch_encoder.sv",
    "build/eco/tree/rtl/address_encoder.sv",
    "build/eco/tree/rtl/packet_formatter.sv",
    "build/eco/tree/rtl/byte_packer.sv",
    "build/eco/tree/rtl/async_fifo.sv",
    "build/eco/tree/rtl/tce_source.sv",
    "build/eco/tree/rtl/word_hash.sv",
    "build/eco/tree/rtl/source_queue.sv",
    "build/eco/tree/rtl/merge_arbiter.sv",
    "build/eco/tree/rtl/top_config.sv",
    "build/eco/tree/rtl/bucket_table.sv",
    "build/eco/tree/rtl/candidate_select.sv",
    "build/eco/tree/rtl/history_banks.sv",
    "build/eco/tree/rtl/match_lanes.sv",
    "build/eco/tree/rtl/token_packer.sv",
    "build/eco/tree/rtl/output_buffer.sv",
    "build/eco/tree/rtl/tce_top.sv"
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
      "build/eco/tree/tb/tce_tb_pkg.sv",
      "build/eco/tree/tb/tce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=latency +cases=build/eco/tree/tests/cases",
      "+test=source_reset +cases=build/eco/tree/tests/cases",
      "+test=core_reset +cases=build/eco/tree/tests/cases",
      "+test=overload +cases=build/eco/tree/tests/cases",
      "+test=burst +cases=build/eco/tree/tests/cases",
      "+test=backpressure +cases=build/eco/tree/tests/cases",
      "+test=config +cases=build/eco/tree/tests/cases",
      "+test=matches +cases=build/eco/tree/tests/cases",
      "+test=random +seed=1 +cases=build/eco/tree/tests/cases",
      "+test=random +seed=2 +cases=build/eco/tree/tests/cases",
      "+test=test_mode +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/tree/model/make_cases.py",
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
