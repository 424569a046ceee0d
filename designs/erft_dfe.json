{
  "top": "erft_dfe",
  "files": [
    "rtl/erft_pkg.sv",
    "rtl/erft_map_compose.sv",
    "rtl/erft_clock_gate.sv",
    "rtl/erft_threshold_builder.sv",
    "rtl/erft_slicer_bank.sv",
    "rtl/erft_tile_prefix.sv",
    "rtl/erft_final_select.sv",
    "rtl/erft_lms.sv",
    "rtl/erft_tile.sv",
    "rtl/erft_clock_mux.sv",
    "rtl/erft_sync.sv",
    "rtl/erft_reset_sync.sv",
    "rtl/erft_sram_256x128.sv",
    "rtl/erft_sram_256x64.sv",
    "rtl/erft_word_prefix.sv",
    "rtl/erft_state_loop.sv",
    "rtl/erft_adapt.sv",
    "rtl/erft_axi_regs.sv",
    "rtl/erft_capture.sv",
    "rtl/erft_eye_monitor.sv",
    "rtl/erft_mbist.sv",
    "rtl/erft_tdr.sv",
    "rtl/erft_dfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "axi_clk",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tdr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erft_dfe_tb",
    "files": [
      "tb/erft_model_counters_pkg.sv",
      "tb/erft_reference_pkg.sv",
      "tb/erft_dfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=idle_noise",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_all",
      "+test=reset_handshake",
      "+test=axi",
      "+test=mbist",
      "+test=epochs",
      "+test=mbist_fault +sram_fault=1:90:77:1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/erft_model.py",
  "macros": [
    "erft_tile",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/erft_dfe/config.mk",
    "sdc": [
      "constraints/erft_dfe/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
