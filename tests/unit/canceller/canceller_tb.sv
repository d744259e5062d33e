// Canceller unit testbench, compared word by word with the golden vectors
`timescale 1ns / 1ps

module canceller_tb;
  import ocr_pkg::*;

  parameter int W = RAIL_WIDTH;

  localparam int BINS = 256;
  localparam int BLOCK_CYCLES = 800;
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

  always #4.348 clk = ~clk;

  canceller #(.W(W)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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
    .tap_gain_valid(),
    .tap_error_re(),
    .tap_error_im(),
    .tap_gain(),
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
  int compared;
  int errors;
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
    for (int cycle = 0; cycle < BLOCK_CYCLES; cycle++) begin
      @(negedge clk);
      read_issued[cycle] = 1'b0;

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
    if (block < blocks && hazard_gap == 0) begin
      check_state(block);
    end
    if (hazard_gap > 0 && block == 1) begin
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

    if (compared != blocks * BINS * 3) begin
      $fatal(1, "compared %0d words, expected %0d", compared, blocks * BINS * 3);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d words differ", errors, compared);
    end
    $display("PASS: %0d blocks, %0d words equal (W = %0d)", blocks, compared, W);
    $finish;
  end

endmodule
