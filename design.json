{
  "top": "grackle_ier",
  "files": [
    "rtl/grackle_pkg.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/dfe.sv",
    "rtl/dfe_csa_tree.sv",
    "rtl/dfe_feedback.sv",
    "rtl/dfe_level_product.sv",
    "rtl/dfe_multiples.sv",
    "rtl/dfe_slicer.sv",
    "rtl/dfe_step.sv",
    "rtl/dfe_tap.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_pipeline.sv",
    "rtl/fft_stage_mem.sv",
    "rtl/fft_stage_reg.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/frame_channel.sv",
    "rtl/grackle_ier.sv",
    "rtl/map_port.sv",
    "rtl/notch_designer.sv",
    "rtl/ola_drain.sv",
    "rtl/payload_pipe.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/response_stage.sv",
    "rtl/sample_framer.sv",
    "rtl/shift_queue.sv",
    "rtl/spectral_estimator.sv",
    "rtl/squarer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sym_port.sv",
    "rtl/weight_ola.sv",
    "rtl/window_rom.sv",
    "rtl/xfer_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grackle_tb",
    "files": [
      "tb/grackle_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload,map_symbol_hold,map_symbol_hold_long",
      "+test=r5_divsync,r2_ports,gaps_crowded",
      "+test=r3_tail,map_hold_gaps",
      "+test=r4_gaps,update_spacing,fetch_pause,map_queue_full",
      "+test=r6_estimation,update_order",
      "+test=axi_meet,reset_core",
      "+test=reset_half,map_hold_bursts",
      "+test=short_gaps_powerup,reset_qtr",
      "+test=stall,eq_backlog,map_order",
      "+test=long_windows",
      "+test=map_ahead,map_train,map_lead,gaps_together,gaps_overflow",
      "+test=estimation_meets,estimation_stall,update_wait,upd_cycles_gap,map_overflow_other"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/grackle_model/chain.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "GNSS SDR explained, part 2: jamming mitigation"
    ]
  }
}