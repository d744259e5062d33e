// Unknown values after rst_n, from an unknown start, at the chip pins and in the control registers
`timescale 1ns / 1ps

module xcheck_tb;

  // chip pins
  logic       core_clk = 1'b0;
  logic       rst_n = 1'bx;
  logic       spi_clk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       rx_clk = 1'b0;
  logic [5:0] adc_data = '0;
  logic       adc_frame = 1'b0;
  wire        dac_clk;
  wire  [5:0] dac_data;
  wire        dac_frame;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  wire  [3:0] scan_out;

`ifdef OCR_LEVEL_14
  maewo_ocr14 dut (
`else
  maewo_ocr dut (
`endif
    .core_clk(core_clk),
    .rst_n(rst_n),
    .spi_clk(spi_clk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rx_clk(rx_clk),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .dac_clk(dac_clk),
    .dac_data(dac_data),
    .dac_frame(dac_frame),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // control registers of the design under check, from the script
  `include "watch.svh"

  // clocks, core_clk 115 MHz and rx_clk 32 MHz
  always #4.348ns core_clk = ~core_clk;
  always #15.625ns rx_clk = ~rx_clk;

  // ADC lanes: random samples with the frame lane running, 3 ns after each rx_clk edge
  always @(posedge rx_clk) #3ns adc_frame <= ~adc_frame;
  always @(rx_clk) #3ns adc_data <= 6'($urandom);

  realtime release_time = 400ns;
  realtime run_end;

  initial begin
    int run_us;
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 32;
    run_end = run_us * 1us;
  end

  // reset: unknown at power-up, asserted before the first clock edge and
  // held with the clocks running
  initial begin
    #1ns rst_n = 1'b0;
    #(release_time - 1ns) rst_n = 1'b1;
  end

  // SPI reads, mode 0 at 10 MHz: ID just after the reset, STATUS and
  // BLOCK_COUNT at the end of the run. ID has a fixed value, the others must
  // be known, and the blocks must have started by then.
`ifdef OCR_LEVEL_14
  localparam logic [15:0] ID_VALUE = 16'h4F4E;
`else
  localparam logic [15:0] ID_VALUE = 16'h4F43;
`endif
  logic [6:0]  read_addresses [3] = '{7'h00, 7'h02, 7'h04};
  string       read_names [3] = '{"ID", "STATUS", "BLOCK_COUNT"};
  logic [15:0] read_values [3];
  int          reads_done = 0;

  task automatic spi_read(int read);
    logic [31:0] command;
    command = {1'b1, read_addresses[read], 8'h00, 16'h0000};
    spi_cs_n = 1'b0;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      spi_mosi = command[bit_index];
      #50ns spi_clk = 1'b1;
      if (bit_index < 16) read_values[read][bit_index] = spi_miso;
      #50ns spi_clk = 1'b0;
    end
    spi_mosi = 1'b0;
    #50ns spi_cs_n = 1'b1;
    reads_done++;
  endtask

  initial begin
    wait (run_end > 0);
    #(release_time + 600ns);
    spi_read(0);
    #(run_end - $realtime - 8us);
    spi_read(1);
    #500ns;
    spi_read(2);
  end

  // Outputs and control registers are sampled every nanosecond from the
  // release of rst_n on.
  int      unknown_count [string];
  realtime first_unknown [string];

  function automatic void note_unknown(string name, logic value);
    if (!$isunknown(value)) return;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
  endfunction

  initial begin
    wait (run_end > 0);
    #(release_time);
    while ($realtime < run_end) begin
      note_unknown("spi_miso", spi_miso);
      note_unknown("dac_clk", dac_clk);
      note_unknown("dac_frame", dac_frame);
      for (int lane = 0; lane < 6; lane++) note_unknown($sformatf("dac_data[%0d]", lane), dac_data[lane]);
      for (int chain = 0; chain < 4; chain++) note_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      if ($isunknown(watched)) begin
        for (int k = 0; k < WATCH_COUNT; k++) note_unknown(WATCH_NAMES[k], watched[k]);
      end
      #1ns;
    end
  end

  // DAC pins 2 ns after each rx_clk edge. dac_clk must follow rx_clk, and the
  // lanes must stay 0 until the chip turns them on after the reset.
  int rx_edges = 0;
  int last_bad_clock_edge = -1;
  int last_bad_lane_edge = -1;
  int lanes_on_edge = -1;
  int first_sample_edge = -1;

  always @(rx_clk) begin
    automatic logic expected = rx_clk;
    automatic int edge_index = rx_edges;
    rx_edges++;
    #2ns;
    if (dac_clk !== expected) last_bad_clock_edge = edge_index;
    if ($realtime > release_time && dac_frame === 1'b1 && lanes_on_edge < 0) lanes_on_edge = edge_index;
    if (lanes_on_edge < 0 && (dac_data !== 6'd0 || dac_frame !== 1'b0)) last_bad_lane_edge = edge_index;
    if (lanes_on_edge >= 0 && first_sample_edge < 0 && dac_data !== 6'd0 && !$isunknown(dac_data)) begin
      first_sample_edge = edge_index;
    end
  end

  initial begin
    automatic int failures = 0;
    automatic int settle_edges;
    wait (run_end > 0);
    #(run_end + 1ns);

    $display("checked %0d control registers and the output pins from %0t to %0t", WATCH_COUNT, release_time, run_end);
    foreach (unknown_count[name]) begin
      $error("%s unknown at %0d samples, first at %0t", name, unknown_count[name], first_unknown[name]);
      failures++;
    end

    // the DAC launch registers that start at random must settle within
    // settle_edges rx_clk edges of power-up
    if (!$value$plusargs("settle_edges=%d", settle_edges)) settle_edges = 8;
    $display("dac_clk follows rx_clk from rx_clk edge %0d, dac lanes 0 from edge %0d, lanes on at edge %0d, first nonzero lane at edge %0d, %0d edges",
             last_bad_clock_edge + 1, last_bad_lane_edge + 1, lanes_on_edge, first_sample_edge, rx_edges);
    if (last_bad_clock_edge + 1 > settle_edges) begin
      $error("dac_clk does not follow rx_clk until edge %0d", last_bad_clock_edge + 1);
      failures++;
    end
    if (last_bad_lane_edge + 1 > settle_edges) begin
      $error("dac_data and dac_frame are not 0 until edge %0d", last_bad_lane_edge + 1);
      failures++;
    end

    for (int read = 0; read < 3; read++) begin
      if (read >= reads_done) begin
        $error("SPI read of %s did not finish", read_names[read]);
        failures++;
        continue;
      end
      $display("SPI %s = %h", read_names[read], read_values[read]);
      if ($isunknown(read_values[read]) || (read == 0 && read_values[read] !== ID_VALUE)) begin
        $error("SPI read of %s gave %h", read_names[read], read_values[read]);
        failures++;
      end
    end
    if (read_values[2] === 16'd0) begin
      $error("no block started by %0t", run_end);
      failures++;
    end

    // The DAC lanes must have carried known samples, so that the datapath
    // output after the clearing pass is checked as well.
    if (first_sample_edge < 0) begin
      $error("the DAC lanes carried no sample by %0t", run_end);
      failures++;
    end

    if (failures > 0) $fatal(1, "xcheck FAIL: %0d findings", failures);
    $display("xcheck PASS");
    $finish;
  end

endmodule
