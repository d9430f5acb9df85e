{
  "top": "dsu",
  "files": [
    "rtl/dsu_pkg.sv",
    "rtl/dsu_clock_gate.sv",
    "rtl/dsu_sram_2p.sv",
    "rtl/dsu_stream_buf.sv",
    "rtl/dsu_operand.sv",
    "rtl/dsu_align.sv",
    "rtl/dsu_rf.sv",
    "rtl/dsu_add.sv",
    "rtl/dsu_mac.sv",
    "rtl/dsu_edit.sv",
    "rtl/dsu_pack.sv",
    "rtl/dsu_result_buf.sv",
    "rtl/dsu_seq.sv",
    "rtl/dsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsu_tb",
    "files": [
      "tb/dsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=exceptions",
      "+test=config",
      "+test=offsets",
      "+test=long",
      "+test=order",
      "+test=reset",
      "+test=workload",
      "+test=stalls",
      "+test=pauses +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsu_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_add_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CYBER 170/180 Central Processor and Central Memory Theory of Operation"
    ]
  }
}
