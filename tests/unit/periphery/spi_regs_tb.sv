// Unit testbench of spi_regs with rx_port: register access, frames, commit, soft reset sequence
`timescale 1ns / 1ps

module spi_regs_tb;

  import ocr_pkg::*;

  localparam real CORE_HALF = 4.348;
  localparam real RX_HALF = 15.625;
  localparam real SPI_HALF = 50.0;
  localparam int CLEAR_PASS = 64;
  localparam int BLOCK_PERIOD = 300;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic spi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) rx_clk = ~rx_clk;

  int errors = 0;
  logic bad_input = 1'b0;

  // resets as in the top level
  logic core_rst_n;
  logic rx_rst_n;
  logic dp_rst_n;
  logic rx_reset_n;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_rx_reset_sync (
    .clk(rx_clk),
    .rst_n_in(rst_n & rx_reset_n),
    .test_mode(1'b0),
    .rst_n_out(rx_rst_n)
  );

  // units
  param_set_t  active_params;
  logic        commit_pending;
  logic        commit_take;
  logic [15:0] block_number;
  logic        block_start;
  logic        clearing;
  logic        fence;
  logic        core_fifo_clear;
  logic        rx_enable;
  logic        rx_active;
  logic        block_cycles_max_clear;
  logic [5:0]  adc_lanes = '0;
  logic        adc_frame = 1'b0;
  logic [5:0]  dac_lanes;
  logic        dac_frame;
  logic        dac_clk;
  logic        adc_empty;
  logic        adc_pop;
  logic [23:0] adc_sample;
  logic        dac_full;
  logic        dac_push;
  logic [23:0] dac_sample;
  logic        dac_underflow;
  logic        adc_overflow;

  spi_regs dut (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(1'b0),
    .spi_clk(spi_clk),
    .spi_rst_n(rst_n),
    .test_mode(1'b0),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .active_params(active_params),
    .commit_pending(commit_pending),
    .commit_take(commit_take),
    .block_number(block_number),
    .block_start(block_start),
    .clearing(clearing),
    .playing(1'b0),
    .block_cycles(16'd300),
    .block_cycles_max(16'd301),
    .block_cycles_max_clear(block_cycles_max_clear),
    .saturation(5'd0),
    .dac_underflow(dac_underflow),
    .adc_overflow(adc_overflow),
    .fence(fence),
    .core_fifo_clear(core_fifo_clear),
    .rx_enable(rx_enable),
    .rx_active(rx_active),
    .dp_rst_n(dp_rst_n),
    .rx_reset_n(rx_reset_n)
  );

  rx_port u_rx_port (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .adc_lanes(adc_lanes),
    .adc_frame(adc_frame),
    .dac_lanes(dac_lanes),
    .dac_frame(dac_frame),
    .dac_clk_out(dac_clk),
    .rx_enable(rx_enable),
    .rx_active(rx_active),
    .core_clk(core_clk),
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
    .test_enable(1'b0)
  );

  // core model: clearing pass, block starts, ADC to DAC loopback
  int          clear_count;
  int          block_timer;
  logic [23:0] loop_queue [$];
  logic [23:0] popped_after_reset [$];
  logic        after_reset = 1'b0;
  int          commit_takes = 0;
  logic [15:0] take_block;

  assign adc_pop = dp_rst_n & ~clearing & ~fence & ~adc_empty;
  assign commit_take = block_start & commit_pending;

  always @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clearing <= 1'b1;
      clear_count <= 0;
      block_timer <= 0;
      block_start <= 1'b0;
      block_number <= '0;
    end else begin
      if (clearing) begin
        clear_count <= clear_count + 1;
        if (clear_count == CLEAR_PASS - 1) begin
          clearing <= 1'b0;
        end
      end
      block_start <= 1'b0;
      if (!clearing) begin
        block_timer <= block_timer + 1;
        if (block_timer == BLOCK_PERIOD - 1) begin
          block_timer <= 0;
          block_start <= 1'b1;
        end
      end
      if (block_start) begin
        block_number <= block_number + 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (commit_take) begin
      commit_takes++;
      take_block = block_number;
    end
    if (adc_pop) begin
      loop_queue.push_back(adc_sample);
      if (after_reset) begin
        popped_after_reset.push_back(adc_sample);
      end
    end
    dac_push <= 1'b0;
    if (!dp_rst_n) begin
      loop_queue.delete();
    end else if (!fence && !dac_full && !dac_push && loop_queue.size() != 0) begin
      dac_push <= 1'b1;
      dac_sample <= loop_queue.pop_front();
    end
  end

  // ADC source: sample n carries n in its I rail
  int          adc_index = 0;
  logic        adc_running = 1'b0;

  task automatic drive_cycle(input logic [11:0] value, input logic frame);
    @(posedge rx_clk);
    #3.0;
    adc_lanes = value[11:6];
    adc_frame = frame;
    @(negedge rx_clk);
    #3.0;
    adc_lanes = value[5:0];
    adc_frame = frame;
  endtask

  initial begin : adc_source
    forever begin
      if (adc_running) begin
        adc_index++;
        drive_cycle(12'(adc_index), 1'b1);
        drive_cycle(12'hA5A ^ 12'(adc_index), 1'b0);
      end else begin
        drive_cycle(12'd0, 1'b0);
      end
    end
  end

  // DAC monitor: lanes read in the middle of each half cycle
  logic        dac_must_be_zero = 1'b0;
  logic [5:0]  high_bits;
  logic        high_frame;
  logic [11:0] i_value;
  logic        have_i = 1'b0;
  logic [23:0] dac_after_reset [$];
  int          zero_checks = 0;

  always @(posedge rx_clk) begin
    #8.0;
    high_bits = dac_lanes;
    high_frame = dac_frame;
    if (dac_must_be_zero) begin
      zero_checks++;
      if (dac_lanes !== 6'd0 || dac_frame !== 1'b0) begin
        $error("DAC lanes %b frame %b during the fence", dac_lanes, dac_frame);
        errors++;
      end
    end
  end

  always @(negedge rx_clk) begin
    #8.0;
    if (dac_must_be_zero && (dac_lanes !== 6'd0 || dac_frame !== 1'b0)) begin
      $error("DAC lanes %b frame %b during the fence", dac_lanes, dac_frame);
      errors++;
    end
    if (high_frame && dac_frame) begin
      i_value = {high_bits, dac_lanes};
      have_i = 1'b1;
    end else if (!high_frame && !dac_frame && have_i) begin
      have_i = 1'b0;
      if (after_reset && ({i_value, high_bits, dac_lanes} != 24'd0)) begin
        dac_after_reset.push_back({i_value, high_bits, dac_lanes});
      end
    end else begin
      have_i = 1'b0;
    end
  end

  // SPI master, mode 0: MOSI changes after the falling edge, MISO is taken on the rising edge
  task automatic spi_frame(input logic [31:0] word, input int bits, output logic [15:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int n = 0; n < bits; n++) begin
      spi_mosi = (n < 32) ? word[31-n] : 1'b1;
      #(SPI_HALF);
      spi_clk = 1'b1;
      if (n >= 16 && n < 32) begin
        miso_word = {miso_word[14:0], spi_miso};
      end
      #(SPI_HALF);
      spi_clk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    logic [15:0] sent;

    sent = data;
    if (bad_input && address == 7'h08) begin
      sent[0] = ~sent[0];
    end
    spi_frame({1'b0, address, 8'h00, sent}, 32, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_frame({1'b1, address, 8'h00, 16'h0000}, 32, data);
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;

    spi_read(address, value);
    if (value !== expected) begin
      $error("%s: register %h reads %h, expected %h", what, address, value, expected);
      errors++;
    end
  endtask

  // MISO must be 0 whenever spi_cs_n is high
  always @(spi_miso) begin
    if (spi_cs_n && spi_miso !== 1'b0) begin
      $error("spi_miso is %b while spi_cs_n is high", spi_miso);
      errors++;
    end
  end

  // stream checks after a soft reset
  task automatic check_restart(input string what);
    int newest_before;
    int first_index;

    newest_before = adc_index;
    popped_after_reset.delete();
    dac_after_reset.delete();
    after_reset = 1'b1;
    #20000;
    after_reset = 1'b0;
    if (popped_after_reset.size() < 100) begin
      $error("%s: only %0d ADC samples after the reset", what, popped_after_reset.size());
      errors++;
    end else begin
      first_index = int'(popped_after_reset[0][23:12]);
      if (first_index <= newest_before) begin
        $error("%s: first sample after the reset was driven before the release", what);
        errors++;
      end
      for (int n = 1; n < popped_after_reset.size(); n++) begin
        if (popped_after_reset[n][23:12] != 12'(first_index + n)) begin
          $error("%s: ADC sample %0d is %h", what, n, popped_after_reset[n]);
          errors++;
          break;
        end
      end
    end
    if (dac_after_reset.size() < 100) begin
      $error("%s: only %0d DAC samples after the reset", what, dac_after_reset.size());
      errors++;
    end else begin
      for (int n = 0; n < dac_after_reset.size(); n++) begin
        if (dac_after_reset[n] !== popped_after_reset[n]) begin
          $error("%s: DAC sample %0d is %h, looped %h", what, n, dac_after_reset[n], popped_after_reset[n]);
          errors++;
          break;
        end
      end
    end
  endtask

  // soft reset: fence, hold, release
  task automatic soft_reset(input logic [1:0] bits, input string what);
    logic [15:0] value;

    spi_write(7'h01, {14'd0, bits});
    #1000;
    dac_must_be_zero = 1'b1;
    expect_read(7'h02, (bits[1] ? 16'h0006 : 16'h0002), {what, " status in reset"});
    if (u_rx_port.u_adc_fifo.write_pointer != 0 || u_rx_port.u_adc_fifo.read_pointer != 0 ||
        u_rx_port.u_dac_fifo.write_pointer != 0 || u_rx_port.u_dac_fifo.read_pointer != 0) begin
      $error("%s: FIFO pointers not cleared", what);
      errors++;
    end
    if (dp_rst_n !== 1'b0) begin
      $error("%s: datapath reset not asserted", what);
      errors++;
    end
    if (rx_rst_n !== !bits[1]) begin
      $error("%s: rx reset is %b", what, rx_rst_n);
      errors++;
    end
    #3000;
    dac_must_be_zero = 1'b0;
    spi_write(7'h01, 16'h0000);
    check_restart(what);
    expect_read(7'h02, 16'h0000, {what, " status after release"});
    if (zero_checks < 50) begin
      $error("%s: DAC zero check ran %0d times", what, zero_checks);
      errors++;
    end
  endtask

  initial begin : control
    logic [15:0] value;

    if ($test$plusargs("bad_input")) begin
      bad_input = 1'b1;
    end

    // rst_n falls only after the clocks have run, so every asynchronous
    // reset sees an edge even in a two-state simulation
    #100;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    adc_running = 1'b1;

    // a write in the first frame after reset
    spi_write(7'h08, 16'hA5C3);
    expect_read(7'h08, 16'hA5C3, "first frame");

    // reset values, read-only and unmapped registers
    expect_read(7'h00, ID_VALUE, "ID");
    expect_read(7'h01, 16'h0000, "CONTROL");
    expect_read(7'h03, 16'h0000, "COMMIT");
    expect_read(7'h06, 16'd300, "BLOCK_CYCLES");
    expect_read(7'h10, 16'd0, "BYPASS");
    expect_read(7'h11, 16'd0, "BULK_DELAY");
    expect_read(7'h20, 16'd160, "FIRST_BIN0");
    expect_read(7'h21, 16'd255, "LAST_BIN0");
    expect_read(7'h22, 16'd32, "STEP0");
    expect_read(7'h23, 16'd256, "GAIN0");
    expect_read(7'h24, 16'd0, "DELAY0");
    expect_read(7'h28, 16'd0, "FIRST_BIN1");
    expect_read(7'h29, 16'd95, "LAST_BIN1");
    expect_read(7'h2A, 16'd32, "STEP1");
    expect_read(7'h2B, 16'd256, "GAIN1");
    expect_read(7'h2C, 16'd0, "DELAY1");
    expect_read(7'h30, 16'd0, "unmapped");
    expect_read(7'h7F, 16'd0, "unmapped");

    // writes: saturation, unused bits, ignored writes
    spi_write(7'h00, 16'h1234);
    expect_read(7'h00, ID_VALUE, "ID after write");
    spi_write(7'h11, 16'd200);
    expect_read(7'h11, 16'd143, "BULK_DELAY saturated");
    spi_write(7'h11, 16'd100);
    expect_read(7'h11, 16'd100, "BULK_DELAY");
    spi_write(7'h23, 16'hFFFF);
    expect_read(7'h23, 16'h03FF, "GAIN0 width");
    spi_write(7'h2C, 16'hFFFF);
    expect_read(7'h2C, 16'h001F, "DELAY1 width");
    spi_write(7'h30, 16'hFFFF);
    expect_read(7'h30, 16'h0000, "unmapped after write");

    // a frame cut after 31 bits does nothing, bits after the 32nd are ignored
    spi_frame({1'b0, 7'h08, 8'h00, 16'h1111}, 31, value);
    expect_read(7'h08, 16'hA5C3, "short frame");
    spi_frame({1'b0, 7'h08, 8'h00, 16'h2222}, 40, value);
    expect_read(7'h08, 16'h2222, "long frame");

    // commit: shadow to pending, pending to active at a block start
    spi_write(7'h22, 16'd7);
    if (active_params.step0 !== 8'd32) begin
      $error("shadow write reached the active set");
      errors++;
    end
    spi_write(7'h03, 16'h0000);
    expect_read(7'h02, 16'h0001, "COMMIT_PENDING set");
    wait (commit_takes == 1);
    #100;
    if (active_params.step0 !== 8'd7 || active_params.bulk_delay !== 8'd100 || active_params.gain0 !== 10'h3FF) begin
      $error("active set after the take: step0 %0d bulk %0d gain0 %h", active_params.step0,
             active_params.bulk_delay, active_params.gain0);
      errors++;
    end
    expect_read(7'h02, 16'h0000, "COMMIT_PENDING cleared");
    expect_read(7'h05, take_block, "APPLIED_BLOCK");

    // datapath reset, then rx reset, both in mid-traffic
    soft_reset(2'b01, "datapath reset");
    soft_reset(2'b10, "rx reset");

    // underflow is sticky and cleared by writing 1
    adc_running = 1'b0;
    #5000;
    expect_read(7'h02, 16'h0008, "DAC_UNDERFLOW set");
    adc_running = 1'b1;
    #2000;
    spi_write(7'h02, 16'h0008);
    #2000;
    expect_read(7'h02, 16'h0000, "DAC_UNDERFLOW cleared");

    if (errors != 0) begin
      $fatal(1, "spi_regs_tb FAIL with %0d errors", errors);
    end
    $display("spi_regs_tb PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "spi_regs_tb timeout");
  end

endmodule
