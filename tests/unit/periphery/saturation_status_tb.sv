// Unit testbench of the saturation bits of STATUS in spi_regs, cycle by cycle
`timescale 1ns / 1ps

module saturation_status_tb;

  import ocr_pkg::*;

  localparam real CORE_HALF = 4.348;
  localparam real SPI_HALF = 50.0;
  localparam int CLEAR_PASS = 1024;
  localparam int RX_DELAY = 6;

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_BLOCK_CYCLES = 7'h06;
  localparam logic [6:0] ADDR_BLOCK_CYCLES_MAX = 7'h07;

  localparam int RX_SAT = 0;
  localparam int REF_SAT = 1;
  localparam int INV_SAT = 2;
  localparam int CANCEL_SAT = 3;
  localparam int OUT_SAT = 4;

  logic core_clk = 1'b0;
  logic spi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  always #(CORE_HALF) core_clk = ~core_clk;

  int errors = 0;
  logic bad_input = 1'b0;

  // Cycle k follows rising edge k. The bench drives its inputs 1 ns after a rising edge and
  // samples the outputs at the falling edge.
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  logic core_rst_n;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  param_set_t  active_params;
  logic        commit_pending;
  logic        clearing;
  logic [15:0] block_cycles = '0;
  logic        block_cycles_max_clear;
  logic [4:0]  saturation = '0;
  logic        fence;
  logic        core_fifo_clear;
  logic        rx_enable;
  logic        rx_active;
  logic        dp_rst_n;
  logic        rx_reset_n;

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
    .commit_take(1'b0),
    .block_number(16'd0),
    .block_start(1'b0),
    .clearing(clearing),
    .playing(1'b0),
    .block_cycles(block_cycles),
    .block_cycles_max(16'd0),
    .block_cycles_max_clear(block_cycles_max_clear),
    .saturation(saturation),
    .dac_underflow(1'b0),
    .adc_overflow(1'b0),
    .fence(fence),
    .core_fifo_clear(core_fifo_clear),
    .rx_enable(rx_enable),
    .rx_active(rx_active),
    .dp_rst_n(dp_rst_n),
    .rx_reset_n(rx_reset_n)
  );

  // BLOCK_CYCLES reads the cycle in which the register file took its snapshot
  always @(negedge core_clk) begin
    block_cycles <= 16'(cycle);
  end

  // clearing pass after every datapath reset
  int clear_count;

  always @(posedge core_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      clearing <= 1'b1;
      clear_count <= 0;
    end else if (clearing) begin
      clear_count <= clear_count + 1;
      if (clear_count == CLEAR_PASS - 1) begin
        clearing <= 1'b0;
      end
    end
  end

  // rx side: stops and restarts RX_DELAY cycles after rx_enable
  logic [RX_DELAY-1:0] rx_pipe = '0;

  always @(posedge core_clk) begin
    rx_pipe <= {rx_pipe[RX_DELAY-2:0], rx_enable};
  end

  assign rx_active = rx_pipe[RX_DELAY-1];

  // saturation flags: a pulse plan by cycle, and flags held high (up to held_until, if set)
  logic [4:0] pulse_plan [int];
  logic [4:0] held = '0;
  int held_until = -1;

  always @(posedge core_clk) begin
    #1.0;
    saturation = ((held_until < 0 || cycle < held_until) ? held : 5'd0)
                 | (pulse_plan.exists(cycle) ? pulse_plan[cycle] : 5'd0);
  end

  function automatic void plan_pulse(int at_cycle, int flag);
    logic [4:0] bits;
    bits = pulse_plan.exists(at_cycle) ? pulse_plan[at_cycle] : 5'd0;
    bits[flag] = 1'b1;
    pulse_plan[at_cycle] = bits;
  endfunction

  // DP_IN_RESET as the register file shows it, sampled in the middle of each cycle
  int dp_in_reset_rose;
  int dp_in_reset_fell;
  logic dp_in_reset_previous = 1'b0;

  always @(negedge core_clk) begin
    if ((fence | clearing) && !dp_in_reset_previous) begin
      dp_in_reset_rose = cycle;
    end
    if (!(fence | clearing) && dp_in_reset_previous) begin
      dp_in_reset_fell = cycle;
    end
    dp_in_reset_previous = fence | clearing;
  end

  // the write strobe, seen through the BLOCK_CYCLES_MAX clear that it drives
  int write_strobe_cycle;

  always @(negedge core_clk) begin
    if (block_cycles_max_clear === 1'b1) begin
      write_strobe_cycle = cycle;
    end
  end

  // SPI master, mode 0. The rising edge of bit align_bit comes 2 ns after the rising core_clk edge
  // that starts cycle align_cycle (or the next one, for -1), so the register file sees it at a fixed
  // phase. aligned_edge fires half a nanosecond after that core_clk edge.
  int aligned_cycle;
  event aligned_edge;

  task automatic spi_frame(input logic [31:0] word, input int align_bit, input int align_cycle,
                           output logic [15:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    #(SPI_HALF);
    for (int n = 0; n < 32; n++) begin
      spi_mosi = word[31-n];
      #(SPI_HALF);
      if (n == align_bit) begin
        do begin
          @(posedge core_clk);
          #0.5;
        end while (align_cycle >= 0 && cycle < align_cycle);
        aligned_cycle = cycle;
        ->aligned_edge;
        #1.5;
      end
      spi_clk = 1'b1;
      if (n >= 16) begin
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
    spi_frame({1'b0, address, 8'h00, data}, 31, -1, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, input int align_cycle, output logic [15:0] data);
    spi_frame({1'b1, address, 8'h00, 16'h0000}, 7, align_cycle, data);
    if (align_cycle >= 0 && aligned_cycle != align_cycle) begin
      $error("read of %h placed in cycle %0d, too late for cycle %0d", address, aligned_cycle, align_cycle);
      errors++;
    end
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    spi_read(ADDR_STATUS, -1, value);
    if ((value & mask) !== expected) begin
      $error("%s: STATUS reads %h, expected %h in the bits %h", what, value, expected, mask);
      errors++;
    end
  endtask

  function automatic logic [15:0] flags(logic [4:0] bits);
    return 16'(bits) << 6;
  endfunction

  // Cycles from the aligned 32nd edge to the write strobe, and from the aligned 8th edge to the
  // snapshot. Both are fixed at the phase that spi_frame keeps.
  int write_delay;
  int read_delay;

  task automatic calibrate();
    logic [15:0] value;
    write_strobe_cycle = -1;
    spi_write(ADDR_BLOCK_CYCLES_MAX, 16'h0000);
    write_delay = write_strobe_cycle - aligned_cycle;
    spi_read(ADDR_BLOCK_CYCLES, -1, value);
    read_delay = int'(value) - aligned_cycle;
    $display("write strobe %0d cycles after the 32nd edge, read snapshot %0d cycles after the 8th edge", write_delay,
             read_delay);
    if (write_strobe_cycle < 0 || write_delay < 2 || write_delay > 5 || read_delay < 2 || read_delay > 5) begin
      $error("SPI requests reach the register file %0d and %0d cycles after their edges, outside 2 to 5", write_delay,
             read_delay);
      errors++;
    end
  endtask

  // Each bit gets a one-cycle flag at offset -2, -1 or 0 from the write strobe of a W1C write of
  // all five bits. The register file registers the flag once, so a flag at -1 sets the bit at the
  // edge at which the write takes effect, and the set wins.
  task automatic same_edge_round(input int round);
    int offset[5];
    logic [4:0] expected;
    for (int f = 0; f < 5; f++) begin
      offset[f] = (f + round) % 3 - 2;
      expected[f] = offset[f] >= -1;
    end
    if (bad_input) begin
      offset[RX_SAT] = -2;
    end
    held = 5'b11111;
    repeat (4) @(posedge core_clk);
    held = 5'b00000;
    repeat (4) @(posedge core_clk);
    expect_status(16'h07C0, flags(5'b11111), $sformatf("round %0d, bits set before the clear", round));
    fork
      spi_write(ADDR_STATUS, flags(5'b11111));
      begin
        @(aligned_edge);
        for (int f = 0; f < 5; f++) begin
          plan_pulse(aligned_cycle + write_delay + offset[f], f);
        end
      end
    join
    expect_status(16'h07C0, flags(expected), $sformatf("round %0d, flags at offsets %0d %0d %0d %0d %0d from the clear", round,
                  offset[0], offset[1], offset[2], offset[3], offset[4]));
    spi_write(ADDR_STATUS, flags(5'b11111));
    expect_status(16'h07C0, 16'h0000, $sformatf("round %0d, cleared", round));
  endtask

  // Flags around the start and the end of DP_IN_RESET, calibrated by a first run of the same
  // reset. rise and fall are the first cycles with DP_IN_RESET 1 and 0, counted from the strobe
  // of the CONTROL write (or from the release of rst_n) and from the strobe of the release write.
  int rise_after;
  int fall_after;

  task automatic soft_reset(input logic [1:0] control, input bit probe, input string what);
    logic [15:0] value;
    int start;
    int release_strobe;
    int fall;
    fork
      spi_write(ADDR_CONTROL, {14'd0, control});
      begin
        @(aligned_edge);
        start = aligned_cycle + write_delay;
        if (probe) begin
          plan_pulse(start + rise_after - 2, RX_SAT);
          plan_pulse(start + rise_after - 1, REF_SAT);
        end
      end
    join
    if (!probe) begin
      rise_after = dp_in_reset_rose - start;
    end

    // held flags while the reset holds are dropped; a W1C write in the hold is performed
    if (probe) begin
      held = 5'b11111;
    end
    #2000;
    held = 5'b00000;
    expect_status(16'h07C2, probe ? flags(5'b00001) | 16'h0002 : 16'h0002, {what, ", in the hold"});
    fork
      spi_write(ADDR_CONTROL, 16'h0000);
      begin
        @(aligned_edge);
        release_strobe = aligned_cycle + write_delay;
        if (probe) begin
          for (int c = release_strobe + 1; c < release_strobe + fall_after - 4; c++) begin
            plan_pulse(c, INV_SAT);
          end
          plan_pulse(release_strobe + fall_after - 2, CANCEL_SAT);
          plan_pulse(release_strobe + fall_after - 1, OUT_SAT);
        end
      end
    join
    if (!probe) begin
      wait (!fence && !clearing);
      repeat (2) @(posedge core_clk);
      fall_after = dp_in_reset_fell - release_strobe;
      $display("%s: DP_IN_RESET from %0d cycles after the CONTROL write to %0d cycles after the release", what,
               rise_after, fall_after);
      expect_status(16'h07C2, 16'h0000, {what, ", after the reset"});
      return;
    end

    // the read in the first cycle after the reset sees the bits as the reset left them
    fall = release_strobe + fall_after;
    spi_read(ADDR_STATUS, fall - read_delay, value);
    if (dp_in_reset_fell != fall) begin
      $error("%s: DP_IN_RESET fell in cycle %0d, %0d expected from the first run", what, dp_in_reset_fell, fall);
      errors++;
    end
    if ((value & 16'h07C2) !== flags(5'b00001)) begin
      $error("%s: STATUS %h in the first cycle after the reset, expected RX_SAT alone and DP_IN_RESET 0", what, value);
      errors++;
    end
    expect_status(16'h07C2, flags(5'b10001), {what, ", after the flag in the last cycle of the reset"});
    spi_write(ADDR_STATUS, flags(5'b11111));
  endtask

  task automatic chip_reset(input bit probe);
    logic [15:0] value;
    int released;
    int fall;
    held = probe ? 5'b11111 : 5'b00000;
    @(posedge core_clk);
    #2.0;
    rst_n = 1'b0;
    #300;
    @(posedge core_clk);
    #2.0;
    rst_n = 1'b1;
    released = cycle;
    if (!probe) begin
      held = 5'b00000;
      wait (!fence && !clearing);
      repeat (2) @(posedge core_clk);
      fall_after = dp_in_reset_fell - released;
      $display("rst_n: DP_IN_RESET falls %0d cycles after the release", fall_after);
      expect_status(16'h07C2, 16'h0000, "after rst_n");
      return;
    end

    // flags held through the clearing pass are dropped, the first frame reads them clear
    fall = released + fall_after;
    plan_pulse(fall - 2, CANCEL_SAT);
    plan_pulse(fall - 1, OUT_SAT);
    held_until = fall - 5;
    expect_status(16'h07C2, 16'h0002, "first frame after rst_n");
    spi_read(ADDR_STATUS, fall - read_delay, value);
    if (dp_in_reset_fell != fall) begin
      $error("rst_n: DP_IN_RESET fell in cycle %0d, %0d expected from the first run", dp_in_reset_fell, fall);
      errors++;
    end
    if ((value & 16'h07C2) !== 16'h0000) begin
      $error("rst_n: STATUS %h in the first cycle after the reset, expected no saturation bit and DP_IN_RESET 0", value);
      errors++;
    end
    held = 5'b00000;
    held_until = -1;
    expect_status(16'h07C2, flags(5'b10000), "rst_n, after the flag in the last cycle of the reset");
    spi_write(ADDR_STATUS, flags(5'b11111));
  endtask

  initial begin : control
    if ($test$plusargs("bad_input")) begin
      bad_input = 1'b1;
    end

    // rst_n falls only after the clocks have run, so every asynchronous reset sees an edge
    #100;
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    wait (!fence && !clearing);
    calibrate();

    // reset value, then each bit set by its flag alone and cleared by its own W1C write
    expect_status(16'hFFFF, 16'h0000, "after rst_n and the clearing pass");
    for (int f = 0; f < 5; f++) begin
      plan_pulse(cycle + 3, f);
      repeat (8) @(posedge core_clk);
      expect_status(16'h07C0, flags(5'(1) << f), $sformatf("flag %0d for one cycle", f));
      spi_write(ADDR_STATUS, 16'hFFFF & ~flags(5'(1) << f));
      expect_status(16'h07C0, flags(5'(1) << f), $sformatf("bit %0d after writing 0 to it", f));
      spi_write(ADDR_STATUS, flags(5'(1) << f));
      expect_status(16'h07C0, 16'h0000, $sformatf("bit %0d after writing 1 to it", f));
    end

    // a clear while a flag stays high is set again at once
    held = 5'b00100;
    repeat (4) @(posedge core_clk);
    spi_write(ADDR_STATUS, flags(5'b11111));
    expect_status(16'h07C0, flags(5'b00100), "clear while the flag stays high");
    held = 5'b00000;
    spi_write(ADDR_STATUS, flags(5'b11111));

    for (int round = 0; round < 3; round++) begin
      same_edge_round(round);
    end

    soft_reset(2'b01, 1'b0, "datapath reset");
    soft_reset(2'b01, 1'b1, "datapath reset");
    soft_reset(2'b10, 1'b0, "rx reset");
    soft_reset(2'b10, 1'b1, "rx reset");

    // rst_n clears the bits
    held = 5'b11111;
    repeat (4) @(posedge core_clk);
    chip_reset(1'b0);
    chip_reset(1'b1);

    if (errors != 0) begin
      $fatal(1, "saturation_status_tb FAIL with %0d errors", errors);
    end
    $display("saturation_status_tb PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "saturation_status_tb timeout");
  end

endmodule
