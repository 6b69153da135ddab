{
  "top": "dbc_top",
  "files": [
    "rtl/dbc_clock_gate.sv",
    "rtl/dbc_sync.sv",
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
    "rtl/dbc_part.sv",
    "rtl/dbc_clock_mux.sv",
    "rtl/dbc_clock_reset.sv",
    "rtl/dbc_axi_slave.sv",
    "rtl/dbc_cfg_fabric.sv",
    "rtl/dbc_sc_counters.sv",
    "rtl/dbc_xtrig.sv",
    "rtl/dbc_ts_sync.sv",
    "rtl/dbc_trace_lane.sv",
    "rtl/dbc_trace_merge.sv",
    "rtl/dbc_tap.sv",
    "rtl/dbc_mbist_seq.sv",
    "rtl/dbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbc_top_tb",
    "files": [
      "tb/dbc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=axi",
      "+test=counters",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=tap",
      "+test=mbist",
      "+test=mbist +macro_fault=u_part3.u_record_fifo.u_rf_high",
      "+test=xtrig",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dbc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "dbc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
