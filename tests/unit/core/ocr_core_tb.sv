// Testbench of the core datapath with FIFO stand-ins
`timescale 1ps / 1ps

module ocr_core_tb;
  import ocr_pkg::*;

  localparam longint CLOCK_PERIOD = 8695;
  localparam longint LINE_SAMPLE_PERIOD = 62500;
  localparam longint FAST_SAMPLE_PERIOD = 56818;
  localparam int POP_TO_PUSH = 3;
  // the transforms round at every stage, and narrower rails keep fewer guard bits
  localparam int TOLERANCE = (ocr_pkg::RAIL_WIDTH >= 14) ? 2 : 2 << (14 - ocr_pkg::RAIL_WIDTH);
  localparam int MAX_SAMPLES = 16384;

  logic        clk;
  logic        rst_n;
  logic        adc_empty;
  logic        adc_pop;
  logic [23:0] adc_sample;
  logic        dac_full;
  logic        dac_push;
  logic [23:0] dac_sample;
  logic        fence;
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

  ocr_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .core_rst_n(rst_n),
    .mbist_command('0),
    .mbist_result(),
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
    .block_cycles_max_clear(block_cycles_max_clear)
  );

  // run settings
  longint sample_period;
  longint phase;
  int     block_target;
  int     failures;
  int     index_offset;
  int     bulk;
  logic   check_data;

  initial begin
    clk = 1'b0;
    forever #(CLOCK_PERIOD / 2) clk = ~clk;
  end

  // core cycle count
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ADC FIFO stand-in: arrivals on the sample grid, seen by the core through a two-register
  // synchronizer of the write count, eight entries
  logic [23:0] samples [MAX_SAMPLES];
  longint      arrival_time [MAX_SAMPLES];
  int          write_count;
  int          write_count_meta;
  int          write_count_synced;
  int          read_count;

  assign adc_empty = (write_count_synced == read_count);
  assign adc_sample = samples[read_count % MAX_SAMPLES];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_count_meta <= 0;
      write_count_synced <= 0;
      read_count <= 0;
    end else begin
      write_count_meta <= write_count;
      write_count_synced <= write_count_meta;
      if (adc_pop) begin
        if (adc_empty || fence) begin
          $error("pop from an empty or fenced ADC FIFO");
          failures++;
        end
        read_count <= read_count + 1;
      end
    end
  end

  function automatic logic [11:0] random_rail();
    return 12'($signed($urandom_range(800, 0)) - 400);
  endfunction

  // the rx side sends nothing while the core is fenced or clearing, and starts again at x[0]
  initial begin
    write_count = 0;
    forever begin
      wait (rst_n && !clearing && !fence);
      #(phase);
      while (!fence) begin
        if (write_count < MAX_SAMPLES) begin
          samples[write_count] = {random_rail(), random_rail()};
          arrival_time[write_count] = $time;
        end
        write_count = write_count + 1;
        if (write_count - read_count > 8) begin
          $error("ADC FIFO overflow at sample %0d", write_count);
          failures++;
        end
        #(sample_period);
      end
    end
  end

  // pops and pushes
  longint pop_cycle [MAX_SAMPLES];
  longint push_time [MAX_SAMPLES];
  int     pop_count;
  int     push_count;
  int     first_play_pop;
  int     data_errors;
  longint error_energy;
  int     largest_error;

  // a forced full flag drops pushes, which the gap check must see
  longint full_from;

  assign dac_full = (cycle >= full_from && cycle < full_from + 16);

  function automatic int rail_error(input logic [11:0] got, input logic [11:0] want);
    int difference;
    difference = int'($signed(got)) - int'($signed(want));
    return (difference < 0) ? -difference : difference;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      pop_count = 0;
      push_count = 0;
    end
    if (fence && dac_push) begin
      $error("push while fenced");
      failures++;
    end
    if (rst_n && !clearing) begin
      if (adc_pop && pop_count < MAX_SAMPLES) begin
        pop_cycle[pop_count] = cycle;
        pop_count = pop_count + 1;
      end
      if (dac_push && push_count < MAX_SAMPLES) begin
        automatic int error_re;
        automatic int error_im;
        if (push_count == 0) begin
          first_play_pop = -1;
          for (int index = 0; index < pop_count; index++) begin
            if (pop_cycle[index] + POP_TO_PUSH == cycle) begin
              first_play_pop = index;
            end
          end
          if (first_play_pop < 0) begin
            $error("first push at cycle %0d matches no pop", cycle);
            failures++;
          end
        end else if (pop_cycle[first_play_pop + push_count] + POP_TO_PUSH != cycle) begin
          $error("push %0d at cycle %0d, its pop was at cycle %0d", push_count, cycle,
                 pop_cycle[first_play_pop + push_count]);
          failures++;
        end
        push_time[push_count] = $time;

        // bypass: y[j] is x[j] within the rounding of the two transforms
        error_re = rail_error(dac_sample[23:12], samples[push_count + index_offset][23:12]);
        error_im = rail_error(dac_sample[11:0], samples[push_count + index_offset][11:0]);
        error_energy = error_energy + error_re * error_re + error_im * error_im;
        if (error_re > largest_error) begin
          largest_error = error_re;
        end
        if (error_im > largest_error) begin
          largest_error = error_im;
        end
        if (check_data && (error_re > TOLERANCE || error_im > TOLERANCE)) begin
          if (data_errors < 10) begin
            $error("y[%0d] = (%0d, %0d), x = (%0d, %0d)", push_count,
                   $signed(dac_sample[23:12]), $signed(dac_sample[11:0]),
                   $signed(samples[push_count + index_offset][23:12]), $signed(samples[push_count + index_offset][11:0]));
          end
          data_errors++;
        end
        push_count = push_count + 1;
      end
    end
  end

  // control outputs are known from reset on (checked in four-state simulation)
  always @(posedge clk) begin
    if (cycle > 2 && $isunknown({adc_pop, dac_push, commit_take, block_number, block_start, clearing, playing,
                                 block_cycles, block_cycles_max})) begin
      $error("unknown control output at cycle %0d", cycle);
      failures++;
    end
    if (dac_push && $isunknown(dac_sample)) begin
      $error("unknown DAC sample at cycle %0d", cycle);
      failures++;
    end
  end

  // block starts
  longint start_cycle [1024];
  int     start_count;
  longint expected_interval;
  int     spacing_errors;

  always @(posedge clk) begin
    if (!rst_n) begin
      start_count = 0;
    end
    if (rst_n && block_start) begin
      if (block_number != 16'(start_count)) begin
        $error("block %0d started with number %0d", start_count, block_number);
        failures++;
      end
      if (start_count > 0) begin
        automatic longint interval = cycle - start_cycle[start_count - 1];
        if (interval < BLOCK_SPACING) begin
          $error("block %0d started %0d cycles after the previous one", start_count, interval);
          spacing_errors++;
        end
        if (block_cycles != 16'(interval)) begin
          $error("block_cycles %0d, measured %0d", block_cycles, interval);
          spacing_errors++;
        end
        if (start_count > 2 && (interval > expected_interval + 2 || interval < expected_interval - 2)) begin
          $error("block %0d interval %0d, sample grid gives %0d", start_count, interval, expected_interval);
          spacing_errors++;
        end
      end
      if (commit_take) begin
        $error("commit taken with no commit pending");
        failures++;
      end
      start_cycle[start_count] = cycle;
      start_count = start_count + 1;
    end
  end

  initial begin
    int largest_interval;
    sample_period = $test$plusargs("fast") ? FAST_SAMPLE_PERIOD : LINE_SAMPLE_PERIOD;
    if ($value$plusargs("period=%d", sample_period)) begin
      $display("sample period set to %0d ps", sample_period);
    end
    if (!$value$plusargs("full_from=%d", full_from)) begin
      full_from = -100;
    end
    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 1234;
    end
    if (!$value$plusargs("blocks=%d", block_target)) begin
      block_target = 40;
    end
    expected_interval = (128 * sample_period + CLOCK_PERIOD / 2) / CLOCK_PERIOD;
    failures = 0;
    cycle = 0;
    read_count = 0;
    write_count_meta = 0;
    write_count_synced = 0;
    pop_count = 0;
    push_count = 0;
    start_count = 0;
    data_errors = 0;
    spacing_errors = 0;
    error_energy = 0;
    largest_error = 0;
    first_play_pop = 0;

    active_params = PARAM_DEFAULT;
    // +cancel runs the canceller with the default channels, where y is no longer x
    active_params.bypass = !$test$plusargs("cancel");
    check_data = active_params.bypass;
    if (!$value$plusargs("bulk=%d", bulk)) begin
      bulk = 0;
    end
    active_params.bulk_delay = 8'(bulk);
    if (!$value$plusargs("offset=%d", index_offset)) begin
      index_offset = 0;
    end
    commit_pending = 1'b0;
    block_cycles_max_clear = 1'b0;
    fence = 1'b0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // clear the maximum in the middle of a block, past the slow first blocks
    wait (start_count == block_target / 2);
    repeat (300) @(posedge clk);
    block_cycles_max_clear <= 1'b1;
    @(posedge clk);
    block_cycles_max_clear <= 1'b0;
    @(posedge clk);
    if (block_cycles_max != 0) begin
      $error("block_cycles_max %0d after its clear", block_cycles_max);
      failures++;
    end

    wait (start_count == block_target);
    repeat (10) @(posedge clk);

    // results
    largest_interval = 0;
    for (int index = block_target / 2; index < start_count; index++) begin
      if (start_cycle[index] - start_cycle[index - 1] > largest_interval) begin
        largest_interval = int'(start_cycle[index] - start_cycle[index - 1]);
      end
    end
    if (block_cycles_max != 16'(largest_interval)) begin
      $error("block_cycles_max %0d, largest interval since the clear %0d", block_cycles_max, largest_interval);
      failures++;
    end
    $display("sample period %0d ps, %0d blocks, interval %0d (grid %0d), block_cycles_max %0d",
             sample_period, start_count, largest_interval, expected_interval, block_cycles_max);
    $display("pops %0d, pushes %0d, playback from pop %0d (y[j] pushed at the pop of x[j + %0d])",
             pop_count, push_count, first_play_pop, first_play_pop);
    if (push_count > 0) begin
      $display("latency x[j] arrival to y[j] push: %0d ns, error rms %.3f LSB, largest %0d LSB",
               (push_time[push_count - 1] - arrival_time[push_count - 1]) / 1000,
               $sqrt(real'(error_energy) / (2.0 * push_count)), largest_error);
    end
    if (!playing || push_count < 128 * (block_target - 6)) begin
      $error("playback too short: %0d pushes", push_count);
      failures++;
    end
    if (pop_count - first_play_pop - push_count > 1) begin
      $error("%0d pops without their push", pop_count - first_play_pop - push_count);
      failures++;
    end
    if (!check_data) begin
      $display("canceller active: output not compared with the input");
    end
    failures = failures + data_errors + spacing_errors;
    if (failures == 0) begin
      $display("PASS ocr_core %s", $test$plusargs("fast") ? "fast rate" : "line rate");
    end else begin
      $display("FAIL ocr_core: %0d errors", failures);
    end
    $finish;
  end

  // datapath reset in mid-traffic: fence, reset, clearing pass, then a new start at x[0]
  int reset_at;
  int offset_before_reset;
  logic played_before_reset;

  initial begin
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      // inputs change on the falling edge, away from the core's sampling edge
      wait (start_count == reset_at);
      repeat (400) @(negedge clk);
      offset_before_reset = first_play_pop;
      played_before_reset = push_count > 0;
      fence = 1'b1;
      repeat (50) @(negedge clk);
      rst_n = 1'b0;
      write_count = 0;
      repeat (5) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clearing);
      @(negedge clk);
      fence = 1'b0;
      wait (push_count == 1);
      $display("datapath reset after block %0d: playback offset %0d before, %0d after", reset_at,
               offset_before_reset, first_play_pop);
      if (played_before_reset && first_play_pop != offset_before_reset) begin
        $error("playback offset changed across the reset");
        failures++;
      end
    end
  end

  // a run that stalls fails
  initial begin
    #(64'd2_000_000_000);
    $display("FAIL ocr_core: timeout");
    $finish;
  end

endmodule
