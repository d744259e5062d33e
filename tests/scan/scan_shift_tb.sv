// Scan shift through every chain of the chip netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MARGIN = 64;

  // chip pins
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b1;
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
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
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

  // shift clock, 25 MHz
  always #20ns core_clk = ~core_clk;

  int   chain_length [CHAINS];
  int   chain_cycles [CHAINS];
  int   longest = 0;
  int   input_ns;
  int   strobe_ns;
  int   pattern_length;
  int   cycles;
  int   seed;
  bit   pattern [CHAINS][$];
  logic observed [CHAINS][$];

  // Expected value at scan_out in a cycle: the pattern once the chain has
  // filled, then its complement, so that a chain longer than expected fails.
  function automatic logic expected_bit(int chain, int cycle);
    int k = cycle - chain_cycles[chain];
    return k < pattern_length ? pattern[chain][k] : ~pattern[chain][k - pattern_length];
  endfunction

  // first offset at which the whole pattern arrives intact, or -1
  function automatic int find_pattern(int chain);
    for (int offset = 0; offset + pattern_length <= cycles; offset++) begin
      int k;
      for (k = 0; k < pattern_length; k++) begin
        if (observed[chain][offset + k] !== pattern[chain][k]) break;
      end
      if (k == pattern_length) return offset;
    end
    return -1;
  endfunction

  initial begin
    automatic int failures = 0;

    // chain lengths and shift cycles from the chain report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), chain_length[chain]) ||
          !$value$plusargs($sformatf("chain_cycles%0d=%%d", chain), chain_cycles[chain])) begin
        $fatal(1, "scan shift FAIL: no length for chain %0d", chain);
      end
      if (chain_cycles[chain] > longest) longest = chain_cycles[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("input_ns=%d", input_ns)) input_ns = 5;
    if (!$value$plusargs("strobe_ns=%d", strobe_ns)) strobe_ns = 28;

    // rst_n must not matter in shift mode
    if ($test$plusargs("reset_low")) begin
      rst_n = 1'b0;
      $display("rst_n low during shift");
    end

    pattern_length = longest + MARGIN;
    cycles = pattern_length + longest + MARGIN;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int k = 0; k < pattern_length; k++) pattern[chain].push_back(1'($urandom));
    end

    // One bit a cycle into every chain. The functional inputs change at
    // random, which scan_en must keep away from the chains.
    @(posedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(input_ns * 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : ~pattern[chain][cycle - pattern_length];
      end
      adc_data = 6'($urandom);
      adc_frame = 1'($urandom);
      spi_mosi = 1'($urandom);
      spi_cs_n = 1'($urandom);
      #((strobe_ns - input_ns) * 1ns);
      for (int chain = 0; chain < CHAINS; chain++) observed[chain].push_back(scan_out[chain]);
      @(posedge core_clk);
    end

    // Every bit from the chain's fill on must arrive, known and in order.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first_wrong = -1;
      automatic int found;
      for (int cycle = chain_cycles[chain]; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== expected_bit(chain, cycle)) begin
          if (first_wrong < 0) first_wrong = cycle;
          wrong++;
        end
        if ($isunknown(observed[chain][cycle])) unknown++;
      end
      if (wrong == 0) begin
        $display("chain %0d pass: %0d flops, %0d bits intact after %0d cycles",
                 chain, chain_length[chain], cycles - chain_cycles[chain], chain_cycles[chain]);
        continue;
      end
      failures++;
      found = find_pattern(chain);
      if (found >= 0) begin
        $error("chain %0d FAIL: the pattern arrives after %0d cycles, expected after %0d (%0d flops)",
               chain, found, chain_cycles[chain], chain_length[chain]);
      end else begin
        $error("chain %0d FAIL: %0d of %0d bits wrong, %0d unknown, first at cycle %0d, and the pattern arrives at no length",
               chain, wrong, cycles - chain_cycles[chain], unknown, first_wrong);
      end
    end

    // The nine macros' BIST_EN pins, 17 in all, stay at 0 through the shift (bist_off_monitor).
    if (bist_off_pkg::ports != 17 || bist_off_pkg::samples == 0) begin
      $error("BIST enables FAIL: %0d of 17 pins watched, %0d samples", bist_off_pkg::ports,
             bist_off_pkg::samples);
      failures++;
    end else if (bist_off_pkg::faults > 0) begin
      $error("BIST enables FAIL: %0d of %0d samples of the 17 pins not 0 in shift",
             bist_off_pkg::faults, bist_off_pkg::samples);
      failures++;
    end else begin
      $display("BIST enables pass: 17 pins at 0 in all %0d samples of the shift", bist_off_pkg::samples);
    end

    if (failures > 0) $fatal(1, "scan shift FAIL: %0d chains or checks", failures);
    $display("scan shift PASS");
    $finish;
  end

endmodule
