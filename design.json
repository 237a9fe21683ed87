{
  "top": "lsv",
  "files": [
    "rtl/lsv_clock_gate.sv",
    "rtl/lsv_sync.sv",
    "rtl/lsv_coef_ram.sv",
    "rtl/lsv_vec_ram.sv",
    "rtl/lsv_fp_add.sv",
    "rtl/lsv_fp_mul.sv",
    "rtl/lsv_lane.sv",
    "rtl/lsv_exchange.sv",
    "rtl/lsv_sequencer.sv",
    "rtl/lsv_parser.sv",
    "rtl/lsv_config.sv",
    "rtl/lsv_packer.sv",
    "rtl/lsv_bist.sv",
    "rtl/lsv.sv"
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
      "tb/lsv_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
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
  "model": "model/lsv_model.py",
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
