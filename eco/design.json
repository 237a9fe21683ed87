{
  "top": "lsv",
  "files": [
    "build/eco/src/rtl/lsv_clock_gate.sv",
    "build/eco/src/rtl/lsv_sync.sv",
    "build/eco/src/rtl/lsv_coef_ram.sv",
    "build/eco/src/rtl/lsv_vec_ram.sv",
    "build/eco/src/rtl/lsv_fp_add.sv",
    "build/eco/src/rtl/lsv_fp_mul.sv",
    "build/eco/src/rtl/lsv_lane.sv",
    "build/eco/src/rtl/lsv_exchange.sv",
    "build/eco/src/rtl/lsv_sequencer.sv",
    "build/eco/src/rtl/lsv_parser.sv",
    "build/eco/src/rtl/lsv_config.sv",
    "build/eco/src/rtl/lsv_packer.sv",
    "build/eco/src/rtl/lsv_bist.sv",
    "build/eco/src/rtl/lsv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lsv_tb",
    "files": [
      "build/eco/src/tb/lsv_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=overrun",
      "+test=cold",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=bist_fault +fakeram_fault=1.5 +fakeregfile_fault=3",
      "+test=strobe_window",
      "+test=bist_packet",
      "+test=clear_window",
      "+test=bist_strobe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/lsv_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
