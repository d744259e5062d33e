// Canceller unit testbench, compared word by word with the golden vectors
`timescale 1ns / 1ps

module canceller_tb;
  import ocr_pkg::*;

  parameter int W = RAIL_WIDTH;

  localparam int BINS = 256;
  // At this spacing the drain of T2(n) overlaps the first two T1 words of the next block.
  localparam int BLOCK_CYCLES = BLOCK_SPACING;
  localparam int MAX_BLOCKS = 32;
  localparam int T3_START = 256;
  localparam int T2_START = 512;

  logic clk = 1'b0;
  logic rst_n;
  logic eng_valid = 1'b0;
  logic eng_first = 1'b0;
  logic [TAG_W-1:0] eng_tag = '0;
  logic [7:0] eng_index = '0;
  logic [W-1:0] eng_re = '0;
  logic [W-1:0] eng_im = '0;
  param_set_t param_slot0 = PARAM_DEFAULT;
  param_set_t param_slot1 = PARAM_DEFAULT;
  logic clear_enable = 1'b0;
  logic [7:0] clear_address = '0;
  logic t3_read_enable = 1'b0;
  logic [7:0] t3_read_address = '0;
  logic [W-1:0] t3_re;
  logic [W-1:0] t3_im;
  logic gain_valid;
  logic [9:0] gain;

  always #4.348 clk = ~clk;

  canceller #(.W(W)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .core_rst_n(rst_n),
    .mbist_command('0),
    .mbist_result(),
    .eng_valid(eng_valid),
    .eng_first(eng_first),
    .eng_tag(eng_tag),
    .eng_index(eng_index),
    .eng_re(eng_re),
    .eng_im(eng_im),
    .param_slot0(param_slot0),
    .param_slot1(param_slot1),
    .clear_enable(clear_enable),
    .clear_address(clear_address),
    .t3_read_enable(t3_read_enable),
    .t3_read_address(t3_read_address),
    .t3_re(t3_re),
    .t3_im(t3_im),
    .tap_error_valid(),
    .tap_x_re(),
    .tap_x_im(),
    .tap_estimate_re(),
    .tap_estimate_im(),
    .tap_gain_valid(gain_valid),
    .tap_error_re(),
    .tap_error_im(),
    .tap_gain(gain),
    .tap_coef_valid(),
    .tap_coef_update(),
    .tap_coef_sum_re(),
    .tap_coef_sum_im(),
    .tap_ramp_valid(),
    .tap_ramp_rounded_re(),
    .tap_ramp_rounded_im()
  );

  // vectors
  logic [87:0] params_mem [MAX_BLOCKS];
  logic [31:0] x_mem [MAX_BLOCKS * BINS];
  logic [31:0] r_mem [MAX_BLOCKS * BINS];
  logic [31:0] y_mem [MAX_BLOCKS * BINS];
  logic [31:0] coef_mem [MAX_BLOCKS * BINS];
  logic [15:0] power_mem [MAX_BLOCKS * BINS];

  string vectors;
  int blocks;
  int compared = 0;
  int errors = 0;
  int check_errors = 0;
  int hazard_gap;
  bit collision_test;

  function automatic logic [2*W-1:0] rails(input logic [31:0] word);
    return word[2*W-1:0];
  endfunction

  function automatic param_set_t block_params(input int block);
    return param_set_t'(params_mem[block][86:0]);
  endfunction

  task automatic mismatch(input string what, input int block, input int address,
                          input logic [31:0] got, input logic [31:0] expected);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH %s block %0d address %0d: got %h expected %h", what, block, address, got, expected);
    end
  endtask

  int reported [string];

  task automatic check_failed(input string kind, input string message);
    check_errors++;
    if (!reported.exists(kind)) begin
      reported[kind] = 0;
    end
    if (reported[kind] < 3) begin
      $display("CHECK %s: %s", kind, message);
    end
    reported[kind]++;
  endtask

  // bin classes
  function automatic bit in_range(input logic [7:0] k, input logic [7:0] first, input logic [7:0] last);
    return k >= first && k <= last;
  endfunction

  function automatic bit bin_updates(input param_set_t set, input logic [7:0] k);
    if (set.bypass) begin
      return 1'b0;
    end
    return in_range(k, set.first_bin0, set.last_bin0) || in_range(k, set.first_bin1, set.last_bin1);
  endfunction

  function automatic bit bin_reads_spectrum(input param_set_t set, input logic [7:0] k);
    return set.bypass || bin_updates(set, k);
  endfunction

  // Bypass runs with unit gain and a bin of no channel with gain 0, so neither can clamp.
  function automatic logic [9:0] bin_gain(input param_set_t set, input logic [7:0] k);
    if (set.bypass) begin
      return 10'd256;
    end
    if (in_range(k, set.first_bin0, set.last_bin0)) begin
      return set.gain0;
    end
    if (in_range(k, set.first_bin1, set.last_bin1)) begin
      return set.gain1;
    end
    return 10'd0;
  endfunction

  function automatic bit channels_empty(input param_set_t set);
    return !set.bypass && set.first_bin0 > set.last_bin0 && set.first_bin1 > set.last_bin1;
  endfunction

  // Accesses are counted per period, with index 0 for reset and clearing and index b + 1 for
  // the period of block b.
  int period = 0;
  int period_cycle = 0;
  param_set_t stream_set = PARAM_DEFAULT;
  int coef_reads [MAX_BLOCKS + 2];
  int power_reads [MAX_BLOCKS + 2];
  int spectrum_reads [MAX_BLOCKS + 2];
  logic [BINS-1:0] reorder_written [MAX_BLOCKS + 2];
  int gain_taps [MAX_BLOCKS + 2];
  int gate_cycles = 0;
  int access_count = 0;

  initial begin
    for (int i = 0; i < MAX_BLOCKS + 2; i++) begin
      coef_reads[i] = 0;
      power_reads[i] = 0;
      spectrum_reads[i] = 0;
      reorder_written[i] = '0;
      gain_taps[i] = 0;
    end
  end

  // gate edges
  int gated_edges = 0;
  int spectrum_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  always @(posedge dut.spectrum_clk) begin
    spectrum_edges++;
  end

  // The pipeline clock rises at the end of a T2 cycle and of the CANCEL_LATENCY cycles after it,
  // the last of which drops the reorder write enable. A clearing cycle needs its own edge and
  // one more on both clocks, and a T1 cycle the same on the spectrum clock. Every other edge
  // must be skipped.
  localparam int LONG_AGO = 1000;

  int t1_age = LONG_AGO;
  int t2_age = LONG_AGO;
  int clear_age = LONG_AGO;
  bit monitor_armed = 1'b0;
  bit gated_expected;
  bit spectrum_expected;
  bit t1_cycle;
  int gated_seen = 0;
  int spectrum_seen = 0;
  int sampled_period;
  int sampled_cycle;

  // The last bins of a block are written after the next period has begun, so each reorder
  // write is charged to the period of its T2 word, CANCEL_LATENCY cycles before.
  int lagged_period [0:CANCEL_LATENCY];
  param_set_t lagged_set [0:CANCEL_LATENCY];
  int write_period;
  param_set_t write_set;

  initial begin
    for (int i = 0; i <= CANCEL_LATENCY; i++) begin
      lagged_period[i] = 0;
      lagged_set[i] = PARAM_DEFAULT;
    end
  end

  // The sample is taken 1 ns after the falling edge, once the cycle's inputs are driven. The
  // edge counts then cover the rising edge that ended the previous cycle.
  always @(negedge clk) begin
    #1;
    if (!rst_n) begin
      monitor_armed = 1'b0;
      t1_age = LONG_AGO;
      t2_age = LONG_AGO;
      clear_age = LONG_AGO;
    end else begin
      if (monitor_armed) begin
        gate_cycles++;
        if (gated_edges - gated_seen != int'(gated_expected)) begin
          check_failed("pipeline gate",
            $sformatf("gated_clk period %0d cycle %0d: %0d rising edges, expected %0d (T1 word %0b)",
                      sampled_period, sampled_cycle, gated_edges - gated_seen, gated_expected, t1_cycle));
        end
        if (spectrum_edges - spectrum_seen != int'(spectrum_expected)) begin
          check_failed("spectrum gate",
            $sformatf("spectrum_clk period %0d cycle %0d: %0d rising edges, expected %0d",
                      sampled_period, sampled_cycle, spectrum_edges - spectrum_seen, spectrum_expected));
        end
      end

      t1_cycle = eng_valid && eng_tag[1:0] == KIND_T1;
      t1_age = t1_cycle ? 0 : (t1_age < LONG_AGO ? t1_age + 1 : LONG_AGO);
      t2_age = (eng_valid && eng_tag[1:0] == KIND_T2) ? 0 : (t2_age < LONG_AGO ? t2_age + 1 : LONG_AGO);
      clear_age = clear_enable ? 0 : (clear_age < LONG_AGO ? clear_age + 1 : LONG_AGO);
      gated_expected = t2_age <= CANCEL_LATENCY || clear_age <= 1;
      spectrum_expected = t1_age <= 1 || clear_age <= 1;
      sampled_period = period;
      sampled_cycle = period_cycle;
      monitor_armed = 1'b1;
    end
    gated_seen = gated_edges;
    spectrum_seen = spectrum_edges;

    for (int i = CANCEL_LATENCY; i > 0; i--) begin
      lagged_period[i] = lagged_period[i - 1];
      lagged_set[i] = lagged_set[i - 1];
    end
    lagged_period[0] = period;
    lagged_set[0] = stream_set;
    write_period = lagged_period[CANCEL_LATENCY];
    write_set = lagged_set[CANCEL_LATENCY];

    // reads and reorder writes
    if (rst_n && hazard_gap == 0) begin
      if (dut.coef_ram.read_enable) begin
        coef_reads[period]++;
        if (!bin_updates(stream_set, dut.coef_ram.read_address)) begin
          check_failed("read class",
            $sformatf("coef_ram read of bin %0d in period %0d, which does not update",
                      dut.coef_ram.read_address, period));
        end
      end
      if (dut.power_ram.read_enable) begin
        power_reads[period]++;
        if (!bin_updates(stream_set, dut.power_ram.read_address)) begin
          check_failed("read class",
            $sformatf("power_ram read of bin %0d in period %0d, which does not update",
                      dut.power_ram.read_address, period));
        end
      end
      if (dut.spectrum_ram.read_enable) begin
        spectrum_reads[period]++;
        if (!bin_reads_spectrum(stream_set, {<<{dut.spectrum_ram.read_address}})) begin
          check_failed("read class",
            $sformatf("spectrum_ram read of position %0d in period %0d, neither updating nor bypassed",
                      dut.spectrum_ram.read_address, period));
        end
      end
      // bins reach the gain stage in stream order
      if (gain_valid) begin
        logic [7:0] k;
        k = {<<{8'(gain_taps[period])}};
        if (gain !== bin_gain(stream_set, k)) begin
          check_failed("gain",
            $sformatf("gain of bin %0d in period %0d is %0d, expected %0d",
                      k, period, gain, bin_gain(stream_set, k)));
        end
        gain_taps[period]++;
      end
      if (write_period > 0 && dut.reorder_ram.write_enable) begin
        if (reorder_written[write_period][dut.reorder_ram.write_address]) begin
          check_failed("reorder write",
            $sformatf("reorder_ram bin %0d written twice in period %0d",
                      dut.reorder_ram.write_address, write_period));
        end
        reorder_written[write_period][dut.reorder_ram.write_address] = 1'b1;
        if (channels_empty(write_set) && dut.reorder_ram.write_data !== 32'd0) begin
          check_failed("empty channels",
            $sformatf("reorder_ram bin %0d in period %0d with both channels empty: wrote %h",
                      dut.reorder_ram.write_address, write_period, dut.reorder_ram.write_data));
        end
      end
    end
  end

  // reads and writes against the counts that the bin classes give
  task automatic check_accesses();
    for (int index = 0; index <= blocks + 1; index++) begin
      int updating;
      int spectrum;
      int written;
      updating = 0;
      spectrum = 0;
      written = 0;
      if (index >= 1 && index <= blocks) begin
        for (int k = 0; k < BINS; k++) begin
          updating += int'(bin_updates(block_params(index - 1), 8'(k)));
          spectrum += int'(bin_reads_spectrum(block_params(index - 1), 8'(k)));
        end
        written = BINS;
      end
      access_count += coef_reads[index] + power_reads[index] + spectrum_reads[index];
      if (coef_reads[index] != updating || power_reads[index] != updating
          || spectrum_reads[index] != spectrum) begin
        check_failed("read count",
          $sformatf("period %0d reads coef %0d power %0d spectrum %0d, expected %0d %0d %0d",
                    index, coef_reads[index], power_reads[index], spectrum_reads[index],
                    updating, updating, spectrum));
      end
      if (gain_taps[index] != written) begin
        check_failed("gain count",
          $sformatf("period %0d has %0d bins at the gain stage, expected %0d",
                    index, gain_taps[index], written));
      end
      if (index > 0 && $countones(reorder_written[index]) != written) begin
        check_failed("reorder write",
          $sformatf("period %0d writes %0d reorder_ram bins, expected %0d",
                    index, $countones(reorder_written[index]), written));
      end
    end
  endtask

  // engine stream: idle cycles carry random data
  task automatic drive_idle();
    eng_valid = 1'b0;
    eng_first = 1'b0;
    eng_tag = TAG_W'($urandom);
    eng_index = 8'($urandom);
    eng_re = W'($urandom);
    eng_im = W'($urandom);
  endtask

  task automatic drive_sample(input int block, input logic [1:0] kind, input int position,
                              input logic [31:0] word);
    eng_valid = 1'b1;
    eng_first = (position == 0);
    eng_tag = {(TAG_W - 2)'(block), kind};
    eng_index = 8'(position);
    eng_re = word[2*W-1:W];
    eng_im = word[W-1:0];
  endtask

  // coefficient and power state against the golden values, read from the RAM models
  task automatic check_state(input int block);
    for (int k = 0; k < BINS; k++) begin
      logic [31:0] coef_word;
      logic [15:0] power_word;
      coef_word = dut.coef_ram.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[k];
      power_word = dut.power_ram.macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[k];
      compared += 2;
      if (coef_word !== coef_mem[block * BINS + k]) begin
        mismatch("coef", block, k, coef_word, coef_mem[block * BINS + k]);
      end
      if (power_word !== power_mem[block * BINS + k]) begin
        mismatch("power", block, k, 32'(power_word), 32'(power_mem[block * BINS + k]));
      end
    end
  endtask

  // One block period: T1(n), T3 slot with the read-back of block n-1, T2(n). The slot of
  // block n+1 is filled while T2(n) streams, so a canceller that looks at the wrong slot fails.
  task automatic run_block(input int block);
    bit read_issued [0:BLOCK_CYCLES-1];
    int read_address [0:BLOCK_CYCLES-1];
    period = block + 1;
    if (block < blocks) begin
      stream_set = block_params(block);
    end
    for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
      @(negedge clk);
      period_cycle = cycle;
      read_issued[cycle] = 1'b0;

      // the previous block's last write-back was in the last cycle of its period
      if (cycle == 0 && block > 0 && hazard_gap == 0) begin
        check_state(block - 1);
      end

      // read data from two cycles ago
      if (cycle >= 2 && read_issued[cycle - 2]) begin
        logic [31:0] expected;
        expected = y_mem[(block - 1) * BINS + read_address[cycle - 2]];
        compared++;
        if ({t3_re, t3_im} !== rails(expected)) begin
          mismatch("reorder", block - 1, read_address[cycle - 2], 32'({t3_re, t3_im}), expected);
        end
      end

      if (cycle == 0 && block < blocks) begin
        if (block % 2 == 0) begin
          param_slot0 = block_params(block);
        end else begin
          param_slot1 = block_params(block);
        end
      end
      if (cycle == T2_START + 88 && block + 1 < blocks) begin
        if (block % 2 == 0) begin
          param_slot1 = block_params(block + 1);
        end else begin
          param_slot0 = block_params(block + 1);
        end
      end

      t3_read_enable = 1'b0;
      t3_read_address = 8'($urandom);
      if (block < blocks && cycle < T3_START) begin
        drive_sample(block, KIND_T1, cycle, x_mem[block * BINS + cycle]);
      end else if (block < blocks && cycle >= T2_START && cycle < T2_START + BINS) begin
        drive_sample(block, KIND_T2, cycle - T2_START, r_mem[block * BINS + cycle - T2_START]);
      end else if (hazard_gap > 0 && block == 1 && cycle == T2_START + BINS - 1 + hazard_gap) begin
        // position 255 of the next block, hazard_gap cycles after this block's
        drive_sample(block + 1, KIND_T2, BINS - 1, $urandom);
      end else if (cycle >= T3_START && cycle < T3_START + BINS) begin
        drive_sample(block, KIND_T3, cycle - T3_START, $urandom);
        if (block > 0) begin
          t3_read_enable = 1'b1;
          t3_read_address = 8'(cycle - T3_START);
          read_issued[cycle] = 1'b1;
          read_address[cycle] = int'(t3_read_address);
        end
      end else begin
        drive_idle();
      end

      // read the word that the canceller writes in this cycle
      if (collision_test && block == 0 && cycle >= T2_START + CANCEL_LATENCY + 100) begin
        t3_read_enable = 1'b1;
        t3_read_address = {<<{8'(cycle - T2_START - CANCEL_LATENCY)}};
      end
    end
    if (hazard_gap > 0 && block == 1) begin
      repeat (CANCEL_LATENCY) begin
        @(negedge clk);
        drive_idle();
      end
      $display("HAZARD DONE: position 255 presented again %0d cycles later", hazard_gap);
      $finish;
    end
  endtask

  initial begin
    int handle;
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    if (!$value$plusargs("hazard=%d", hazard_gap)) begin
      hazard_gap = 0;
    end
    collision_test = $test$plusargs("collision");
    handle = $fopen({vectors, "/blocks.txt"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s/blocks.txt", vectors);
    end
    void'($fscanf(handle, "%d", blocks));
    $fclose(handle);
    if (blocks < 2 || blocks > MAX_BLOCKS) begin
      $fatal(1, "block count %0d out of range", blocks);
    end
    $readmemh({vectors, "/params.hex"}, params_mem);
    $readmemh({vectors, "/x.hex"}, x_mem);
    $readmemh({vectors, "/r.hex"}, r_mem);
    $readmemh({vectors, "/y.hex"}, y_mem);
    $readmemh({vectors, "/coef.hex"}, coef_mem);
    $readmemh({vectors, "/power.hex"}, power_mem);

    // reset and clearing pass
    rst_n = 1'b0;
    drive_idle();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CLEAR_CYCLES; cycle++) begin
      @(negedge clk);
      period_cycle = cycle;
      clear_enable = 1'b1;
      clear_address = 8'(cycle);
    end
    @(negedge clk);
    clear_enable = 1'b0;
    repeat (20) @(negedge clk);

    // one extra period reads back the last block
    for (int block = 0; block <= blocks; block++) begin
      run_block(block);
    end

    // the last sample falls 1 ns after the last falling edge
    @(posedge clk);
    if (hazard_gap == 0) begin
      check_accesses();
    end

    if (compared != blocks * BINS * 3) begin
      $fatal(1, "compared %0d words, expected %0d", compared, blocks * BINS * 3);
    end
    if (errors != 0 || check_errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d words differ, %0d clock gate, gain or RAM access checks failed",
             errors, compared, check_errors);
    end
    $display("PASS: %0d blocks, %0d words equal, %0d RAM reads and %0d gate cycles as expected (W = %0d)",
             blocks, compared, access_count, gate_cycles, W);
    $finish;
  end

endmodule
