{
  "top": "dbc_part",
  "files": [
    "rtl/dbc_clock_gate.sv",
    "rtl/dbc_rf_128x64.sv",
    "rtl/dbc_rf_64x64.sv",
    "rtl/dbc_mbist_collar.sv",
    "rtl/dbc_fe_capture.sv",
    "rtl/dbc_cmd_decode.sv",
    "rtl/dbc_turn_check.sv",
    "rtl/dbc_delay_line.sv",
    "rtl/dbc_crc32.sv",
    "rtl/dbc_track_offset.sv",
    "rtl/dbc_burst_track.sv",
    "rtl/dbc_record_build.sv",
    "rtl/dbc_record_fifo.sv",
    "rtl/dbc_viol_log.sv",
    "rtl/dbc_part_regs.sv",
    "rtl/dbc_part.sv"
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
    "top": "dbc_part_tb",
    "files": [
      "tb/dbc_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/part_vectors.hex",
      "tests/cases/part_expect.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=window +seed=3",
      "+test=tracker +seed=10",
      "+test=turn +seed=4",
      "+test=vlog +seed=5",
      "+test=fifo_full +seed=6",
      "+test=config +seed=7",
      "+test=mbist +seed=8",
      "+test=mbist +seed=8 +macro_fault=u_record_fifo.u_rf_high",
      "+test=reset +seed=9",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbc_part/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bursts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
