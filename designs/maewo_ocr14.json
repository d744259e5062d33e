{
  "top": "maewo_ocr14",
  "files": [
    "rtl/ocr_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/canceller.sv",
    "rtl/canceller_clamp_monitor.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/ddr_in.sv",
    "rtl/ddr_out.sv",
    "rtl/delay_line.sv",
    "rtl/fft_bf2i.sv",
    "rtl/fft_bf2ii.sv",
    "rtl/fft_clamp_monitor.sv",
    "rtl/fft_delay_reg.sv",
    "rtl/fft_delay_sram.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_scale.sv",
    "rtl/fft_stage_control.sv",
    "rtl/fft_twiddle_mult.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle_stage.sv",
    "rtl/framer.sv",
    "rtl/maewo_ocr.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/ocr_core.sv",
    "rtl/output_clamp_monitor.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_port.sv",
    "rtl/sequencer.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "maewo_ocr_tb",
    "files": [
      "tb/ocr_tb_pkg.sv",
      "tb/model/ocr_model_pkg.sv",
      "tb/maewo_ocr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fast_rate",
      "+test=bypass",
      "+test=max_delay",
      "+test=commit_sweep",
      "+test=reset_rst_n",
      "+test=reset_dp",
      "+test=reset_rx",
      "+test=spi",
      "+test=quiet_to_full",
      "+test=phase_sweep",
      "+test=saturation"
    ],
    "defines": {
      "OCR_RAIL_WIDTH": "14",
      "OCR_LEVEL_14": "1"
    }
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/ocr_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "OCR_RAIL_WIDTH": "14",
    "OCR_LEVEL_14": "1"
  }
}