{
  "top": "maewo_ocr",
  "files": [
    "build/status_eco/src/rtl/ocr_pkg.sv",
    "build/status_eco/src/rtl/async_fifo.sv",
    "build/status_eco/src/rtl/canceller.sv",
    "build/status_eco/src/rtl/canceller_clamp_monitor.sv",
    "build/status_eco/src/rtl/clock_gate.sv",
    "build/status_eco/src/rtl/clock_inverter.sv",
    "build/status_eco/src/rtl/clock_mux.sv",
    "build/status_eco/src/rtl/ddr_in.sv",
    "build/status_eco/src/rtl/ddr_out.sv",
    "build/status_eco/src/rtl/delay_line.sv",
    "build/status_eco/src/rtl/fft_bf2i.sv",
    "build/status_eco/src/rtl/fft_bf2ii.sv",
    "build/status_eco/src/rtl/fft_clamp_monitor.sv",
    "build/status_eco/src/rtl/fft_delay_reg.sv",
    "build/status_eco/src/rtl/fft_delay_sram.sv",
    "build/status_eco/src/rtl/fft_engine.sv",
    "build/status_eco/src/rtl/fft_scale.sv",
    "build/status_eco/src/rtl/fft_stage_control.sv",
    "build/status_eco/src/rtl/fft_twiddle_mult.sv",
    "build/status_eco/src/rtl/fft_twiddle_rom.sv",
    "build/status_eco/src/rtl/fft_twiddle_stage.sv",
    "build/status_eco/src/rtl/framer.sv",
    "build/status_eco/src/rtl/maewo_ocr.sv",
    "build/status_eco/src/rtl/ocr_core.sv",
    "build/status_eco/src/rtl/output_clamp_monitor.sv",
    "build/status_eco/src/rtl/reset_sync.sv",
    "build/status_eco/src/rtl/rx_port.sv",
    "build/status_eco/src/rtl/sequencer.sv",
    "build/status_eco/src/rtl/spi_regs.sv",
    "build/status_eco/src/rtl/spi_slave.sv",
    "build/status_eco/src/rtl/sram_1p_512x32.sv",
    "build/status_eco/src/rtl/sram_2p_256x16.sv",
    "build/status_eco/src/rtl/sram_2p_256x32.sv",
    "build/status_eco/src/rtl/sync_2ff.sv"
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
      "build/status_eco/src/tb/ocr_tb_pkg.sv",
      "build/status_eco/src/tb/model/ocr_model_pkg.sv",
      "build/status_eco/src/tb/maewo_ocr_tb.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/status_eco/src/tb/model/ocr_model_pkg.sv",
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
  }
}
