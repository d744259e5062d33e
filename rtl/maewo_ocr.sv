// Maewo-OCR top level: pad ring cells, test clock multiplexers, resets and units

// The derivative maewo_ocr14 is this module under its own name. Both names are written out,
// because the sign-off's mutant build finds the top's file by its module line.
`ifdef OCR_LEVEL_14
module maewo_ocr14
`else
module maewo_ocr
`endif
  import ocr_pkg::*;
(
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       spi_clk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire       rx_clk,
  input  wire [5:0] adc_data,
  input  wire       adc_frame,
  output wire       dac_clk,
  output wire [5:0] dac_data,
  output wire       dac_frame,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);

  // core side of the signal pads
  logic       core_clk_in;
  logic       rst_n_in;
  logic       spi_clk_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;
  logic       spi_miso_out;
  logic       rx_clk_in;
  logic [5:0] adc_data_in;
  logic       adc_frame_in;
  logic       dac_clk_out;
  logic [5:0] dac_data_out;
  logic       dac_frame_out;
  logic       test_mode_in;
  logic       scan_en_in;
  logic [3:0] scan_in_in;
  logic [3:0] scan_out_out;

  // north signal pads
  sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn pad_spi_clk (.pad(spi_clk), .p2c(spi_clk_in));
  sg13g2_IOPadIn pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_in));
  sg13g2_IOPadIn pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_in));
  sg13g2_IOPadOut16mA pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));

  // west signal pads
  sg13g2_IOPadIn pad_rx_clk (.pad(rx_clk), .p2c(rx_clk_in));
  sg13g2_IOPadIn pad_adc_data0 (.pad(adc_data[0]), .p2c(adc_data_in[0]));
  sg13g2_IOPadIn pad_adc_data1 (.pad(adc_data[1]), .p2c(adc_data_in[1]));
  sg13g2_IOPadIn pad_adc_data2 (.pad(adc_data[2]), .p2c(adc_data_in[2]));
  sg13g2_IOPadIn pad_adc_data3 (.pad(adc_data[3]), .p2c(adc_data_in[3]));
  sg13g2_IOPadIn pad_adc_data4 (.pad(adc_data[4]), .p2c(adc_data_in[4]));
  sg13g2_IOPadIn pad_adc_data5 (.pad(adc_data[5]), .p2c(adc_data_in[5]));
  sg13g2_IOPadIn pad_adc_frame (.pad(adc_frame), .p2c(adc_frame_in));

  // east signal pads
  sg13g2_IOPadOut16mA pad_dac_clk (.pad(dac_clk), .c2p(dac_clk_out));
  sg13g2_IOPadOut16mA pad_dac_data0 (.pad(dac_data[0]), .c2p(dac_data_out[0]));
  sg13g2_IOPadOut16mA pad_dac_data1 (.pad(dac_data[1]), .c2p(dac_data_out[1]));
  sg13g2_IOPadOut16mA pad_dac_data2 (.pad(dac_data[2]), .c2p(dac_data_out[2]));
  sg13g2_IOPadOut16mA pad_dac_data3 (.pad(dac_data[3]), .c2p(dac_data_out[3]));
  sg13g2_IOPadOut16mA pad_dac_data4 (.pad(dac_data[4]), .c2p(dac_data_out[4]));
  sg13g2_IOPadOut16mA pad_dac_data5 (.pad(dac_data[5]), .c2p(dac_data_out[5]));
  sg13g2_IOPadOut16mA pad_dac_frame (.pad(dac_frame), .c2p(dac_frame_out));

  // south signal pads
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadIn pad_scan_in0 (.pad(scan_in[0]), .p2c(scan_in_in[0]));
  (* keep *) sg13g2_IOPadIn pad_scan_in1 (.pad(scan_in[1]), .p2c(scan_in_in[1]));
  (* keep *) sg13g2_IOPadIn pad_scan_in2 (.pad(scan_in[2]), .p2c(scan_in_in[2]));
  (* keep *) sg13g2_IOPadIn pad_scan_in3 (.pad(scan_in[3]), .p2c(scan_in_in[3]));
  sg13g2_IOPadOut16mA pad_scan_out0 (.pad(scan_out[0]), .c2p(scan_out_out[0]));
  sg13g2_IOPadOut16mA pad_scan_out1 (.pad(scan_out[1]), .c2p(scan_out_out[1]));
  sg13g2_IOPadOut16mA pad_scan_out2 (.pad(scan_out[2]), .c2p(scan_out_out[2]));
  sg13g2_IOPadOut16mA pad_scan_out3 (.pad(scan_out[3]), .c2p(scan_out_out[3]));

  // Scan chains are stitched after placement, so the outputs are tied low
  // here and scan_in has no load yet.
  assign scan_out_out = '0;

  // supply pads
  (* keep *) sg13g2_IOPadVdd pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss pad_iovss_w0 ();

  // test clock multiplexers
  logic rx_clock;
  logic spi_clock;

  clock_mux rx_clock_mux (
    .clk0(rx_clk_in),
    .clk1(core_clk_in),
    .select(test_mode_in),
    .clk_out(rx_clock)
  );

  clock_mux spi_clock_mux (
    .clk0(spi_clk_in),
    .clk1(core_clk_in),
    .select(test_mode_in),
    .clk_out(spi_clock)
  );

  // resets
  logic core_rst_n;
  logic rx_rst_n;
  logic datapath_rst_n;
  logic dp_rst_n;
  logic rx_reset_n;

  reset_sync u_core_reset_sync (
    .clk(core_clk_in),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode_in),
    .rst_n_out(core_rst_n)
  );

  // The host rx reset is a register in the core domain and enters the rx
  // synchronizer as a second asynchronous reset source.
  reset_sync u_rx_reset_sync (
    .clk(rx_clock),
    .rst_n_in(rst_n_in & rx_reset_n),
    .test_mode(test_mode_in),
    .rst_n_out(rx_rst_n)
  );

  assign datapath_rst_n = dp_rst_n | test_mode_in;

  // units
  param_set_t  active_params;
  logic        commit_pending;
  logic        commit_take;
  logic [15:0] block_number;
  logic        block_start;
  logic        clearing;
  logic        playing;
  logic [15:0] block_cycles;
  logic [15:0] block_cycles_max;
  logic        block_cycles_max_clear;
  logic        fence;
  logic        core_fifo_clear;
  logic        rx_enable;
  logic        rx_active;
  logic        adc_empty;
  logic        adc_pop;
  logic [23:0] adc_sample;
  logic        dac_full;
  logic        dac_push;
  logic [23:0] dac_sample;
  logic        dac_underflow;
  logic        adc_overflow;
  logic [4:0]  saturation;

  // memory self-test
  logic           mbist_clear;
  logic           mbist_launch;
  logic           mbist_running;
  logic           mbist_done;
  logic [8:0]     mbist_failed_macros;
  logic [3:0]     mbist_first_macro;
  logic [8:0]     mbist_first_address;
  logic [4:0]     mbist_first_bit;
  logic [2:0]     mbist_first_element;
  logic           mbist_first_background;
  logic           mbist_first_expected;
  mbist_command_t mbist_command;
  mbist_result_t  mbist_result;

  rx_port u_rx_port (
    .rx_clk(rx_clock),
    .rx_rst_n(rx_rst_n),
    .adc_lanes(adc_data_in),
    .adc_frame(adc_frame_in),
    .dac_lanes(dac_data_out),
    .dac_frame(dac_frame_out),
    .dac_clk_out(dac_clk_out),
    .rx_enable(rx_enable),
    .rx_active(rx_active),
    .core_clk(core_clk_in),
    .core_rst_n(core_rst_n),
    .fence(fence),
    .core_fifo_clear(core_fifo_clear),
    .adc_empty(adc_empty),
    .adc_pop(adc_pop),
    .adc_sample(adc_sample),
    .dac_full(dac_full),
    .dac_push(dac_push),
    .dac_sample(dac_sample),
    .dac_underflow(dac_underflow),
    .adc_overflow(adc_overflow),
    .test_enable(scan_en_in)
  );

  spi_regs u_spi_regs (
    .clk(core_clk_in),
    .rst_n(core_rst_n),
    .test_enable(scan_en_in),
    .spi_clk(spi_clock),
    .spi_rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .spi_cs_n(spi_cs_n_in),
    .spi_mosi(spi_mosi_in),
    .spi_miso(spi_miso_out),
    .active_params(active_params),
    .commit_pending(commit_pending),
    .commit_take(commit_take),
    .block_number(block_number),
    .block_start(block_start),
    .clearing(clearing),
    .playing(playing),
    .block_cycles(block_cycles),
    .block_cycles_max(block_cycles_max),
    .block_cycles_max_clear(block_cycles_max_clear),
    .dac_underflow(dac_underflow),
    .adc_overflow(adc_overflow),
    .saturation(saturation),
    .fence(fence),
    .core_fifo_clear(core_fifo_clear),
    .rx_enable(rx_enable),
    .rx_active(rx_active),
    .dp_rst_n(dp_rst_n),
    .rx_reset_n(rx_reset_n),
    .mbist_clear(mbist_clear),
    .mbist_launch(mbist_launch),
    .mbist_running(mbist_running),
    .mbist_done(mbist_done),
    .mbist_failed_macros(mbist_failed_macros),
    .mbist_first_macro(mbist_first_macro),
    .mbist_first_address(mbist_first_address),
    .mbist_first_bit(mbist_first_bit),
    .mbist_first_element(mbist_first_element),
    .mbist_first_background(mbist_first_background),
    .mbist_first_expected(mbist_first_expected)
  );

  mbist_controller u_mbist_controller (
    .clk(core_clk_in),
    .rst_n(core_rst_n),
    .test_enable(scan_en_in),
    .clear(mbist_clear),
    .launch(mbist_launch),
    .running(mbist_running),
    .done(mbist_done),
    .failed_macros(mbist_failed_macros),
    .first_macro(mbist_first_macro),
    .first_address(mbist_first_address),
    .first_bit(mbist_first_bit),
    .first_element(mbist_first_element),
    .first_background(mbist_first_background),
    .first_expected(mbist_first_expected),
    .command(mbist_command),
    .result(mbist_result)
  );

  ocr_core u_core (
    .clk(core_clk_in),
    .rst_n(datapath_rst_n),
    .test_enable(scan_en_in),
    .adc_empty(adc_empty),
    .adc_pop(adc_pop),
    .adc_sample(adc_sample),
    .dac_full(dac_full),
    .dac_push(dac_push),
    .dac_sample(dac_sample),
    .fence(fence),
    .active_params(active_params),
    .commit_pending(commit_pending),
    .commit_take(commit_take),
    .block_number(block_number),
    .block_start(block_start),
    .clearing(clearing),
    .playing(playing),
    .block_cycles(block_cycles),
    .block_cycles_max(block_cycles_max),
    .block_cycles_max_clear(block_cycles_max_clear),
    .saturation(saturation),
    .core_rst_n(core_rst_n),
    .mbist_command(mbist_command),
    .mbist_result(mbist_result)
  );

endmodule
