{
  "top": "tce_source",
  "files": [
    "build/metal/tree/rtl/tce_sync.sv",
    "build/metal/tree/rtl/tce_reset_sync.sv",
    "build/metal/tree/rtl/tce_clock_gate.sv",
    "build/metal/tree/rtl/tce_clock_mux.sv",
    "build/metal/tree/rtl/source_config.sv",
    "build/metal/tree/rtl/record_decoder.sv",
    "build/metal/tree/rtl/branch_encoder.sv",
    "build/metal/tree/rtl/address_encoder.sv",
    "build/metal/tree/rtl/packet_formatter.sv",
    "build/metal/tree/rtl/byte_packer.sv",
    "build/metal/tree/rtl/async_fifo.sv",
    "build/metal/tree/rtl/tce_source.sv"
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
      "build/metal/tree/rtl/macros/fakeram_256x64.sv",
      "build/metal/tree/rtl/macros/fakeregfile_128x64.sv",
      "build/metal/tree/rtl/tce_bucket_ram.sv",
      "build/metal/tree/rtl/tce_history_ram.sv",
      "build/metal/tree/rtl/word_hash.sv",
      "build/metal/tree/rtl/source_queue.sv",
      "build/metal/tree/rtl/merge_arbiter.sv",
      "build/metal/tree/rtl/top_config.sv",
      "build/metal/tree/rtl/bucket_table.sv",
      "build/metal/tree/rtl/candidate_select.sv",
      "build/metal/tree/rtl/history_banks.sv",
      "build/metal/tree/rtl/match_lanes.sv",
      "build/metal/tree/rtl/token_packer.sv",
      "build/metal/tree/rtl/output_buffer.sv",
      "build/metal/tree/rtl/tce_top.sv",
      "build/metal/tree/tb/tce_tb_pkg.sv",
      "build/metal/tree/tb/tce_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/tree/tests/cases"
    ],
    "instance": "dut.u_source0",
    "plusargs": [
      "+test=workload +cases=build/metal/tree/tests/cases",
      "+test=latency +cases=build/metal/tree/tests/cases",
      "+test=source_reset +cases=build/metal/tree/tests/cases",
      "+test=core_reset +cases=build/metal/tree/tests/cases",
      "+test=overload +cases=build/metal/tree/tests/cases",
      "+test=burst +cases=build/metal/tree/tests/cases",
      "+test=backpressure +cases=build/metal/tree/tests/cases",
      "+test=config +cases=build/metal/tree/tests/cases",
      "+test=matches +cases=build/metal/tree/tests/cases",
      "+test=random +seed=1 +cases=build/metal/tree/tests/cases",
      "+test=address_full +cases=build/metal/tree/tests/cases",
      "+test=test_mode +cases=build/metal/tree/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/tree/model/make_cases.py",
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
