{
  "top": "drfm",
  "files": [
    "rtl/drfm_pkg.sv",
    "rtl/drfm_sync_bit.sv",
    "rtl/drfm_reset_sync.sv",
    "rtl/drfm_async_fifo.sv",
    "rtl/drfm_framing.sv",
    "rtl/drfm_packet_parser.sv",
    "rtl/drfm_register_file.sv",
    "rtl/drfm_config.sv",
    "rtl/drfm_clock_gate.sv",
    "rtl/drfm_delay_ram.sv",
    "rtl/drfm_table_ram.sv",
    "rtl/drfm_input_stage.sv",
    "rtl/drfm_chirp_tree.sv",
    "rtl/drfm_sine_table.sv",
    "rtl/drfm_oscillator.sv",
    "rtl/drfm_mixer.sv",
    "rtl/drfm_gain.sv",
    "rtl/drfm_channel_control.sv",
    "rtl/drfm_channel.sv",
    "rtl/drfm_output_sum.sv",
    "rtl/drfm_bist.sv",
    "rtl/drfm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.667,
      "target_ns": 16.667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drfm_tb",
    "files": [
      "tb/drfm_model.sv",
      "tb/drfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=modes",
      "+test=tables",
      "+test=bist",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=correction",
      "+test=backpressure",
      "+test=scan_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/drfm_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/drfm_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
