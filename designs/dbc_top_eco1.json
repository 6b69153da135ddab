{
  "top": "dbc_top",
  "files": [
    "build/eco1/src/rtl/dbc_clock_gate.sv",
    "build/eco1/src/rtl/dbc_sync.sv",
    "build/eco1/src/rtl/dbc_rf_128x64.sv",
    "build/eco1/src/rtl/dbc_rf_64x64.sv",
    "build/eco1/src/rtl/dbc_mbist_collar.sv",
    "build/eco1/src/rtl/dbc_fe_capture.sv",
    "build/eco1/src/rtl/dbc_cmd_decode.sv",
    "build/eco1/src/rtl/dbc_turn_check.sv",
    "build/eco1/src/rtl/dbc_delay_line.sv",
    "build/eco1/src/rtl/dbc_crc32.sv",
    "build/eco1/src/rtl/dbc_track_offset.sv",
    "build/eco1/src/rtl/dbc_burst_track.sv",
    "build/eco1/src/rtl/dbc_record_build.sv",
    "build/eco1/src/rtl/dbc_record_fifo.sv",
    "build/eco1/src/rtl/dbc_viol_log.sv",
    "build/eco1/src/rtl/dbc_part_regs.sv",
    "build/eco1/src/rtl/dbc_part.sv",
    "build/eco1/src/rtl/dbc_clock_mux.sv",
    "build/eco1/src/rtl/dbc_clock_reset.sv",
    "build/eco1/src/rtl/dbc_axi_slave.sv",
    "build/eco1/src/rtl/dbc_cfg_fabric.sv",
    "build/eco1/src/rtl/dbc_sc_counters.sv",
    "build/eco1/src/rtl/dbc_xtrig.sv",
    "build/eco1/src/rtl/dbc_ts_sync.sv",
    "build/eco1/src/rtl/dbc_trace_lane.sv",
    "build/eco1/src/rtl/dbc_trace_merge.sv",
    "build/eco1/src/rtl/dbc_tap.sv",
    "build/eco1/src/rtl/dbc_mbist_seq.sv",
    "build/eco1/src/rtl/dbc_top.sv"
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
      "build/eco1/src/tb/dbc_top_tb.sv"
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
  "model": "build/eco1/src/model/dbc_model.py",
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
