// Unit testbench of the memory self-test on the whole chip, with fault-injecting macro models
`timescale 1ps / 1ps

module maewo_ocr_mbist_tb;

  import mbist_model_pkg::*;
  import sram_monitor_pkg::*;

  // pins
  logic       core_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       spi_clk = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       rx_clk = 1'b0;
  logic [5:0] adc_data = 6'd0;
  logic       adc_frame = 1'b0;
  wire        dac_clk;
  wire  [5:0] dac_data;
  wire        dac_frame;
  wire  [3:0] scan_out;

  maewo_ocr dut (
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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // registers
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_COMMIT = 7'h03;
  localparam logic [6:0] REG_BLOCK_COUNT = 7'h04;
  localparam logic [6:0] REG_BLOCK_CYCLES_MAX = 7'h07;
  localparam logic [6:0] REG_SCRATCH = 7'h08;
  localparam logic [6:0] REG_MBIST_CONTROL = 7'h09;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h0A;
  localparam logic [6:0] REG_MBIST_RESULT = 7'h0B;
  localparam logic [6:0] REG_MBIST_FIRST_ADDRESS = 7'h0C;
  localparam logic [6:0] REG_MBIST_FIRST_BIT = 7'h0D;
  localparam logic [6:0] REG_BYPASS = 7'h10;

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_DP_IN_RESET = 1;
  localparam int STATUS_RX_IN_RESET = 2;
  localparam int STATUS_DAC_UNDERFLOW = 3;
  localparam int STATUS_ADC_OVERFLOW = 4;
  localparam int STATUS_PLAYING = 5;

  localparam logic [15:0] MBIST_BUSY = 16'h0001;
  localparam logic [15:0] MBIST_DONE = 16'h0002;
  localparam logic [15:0] MBIST_FAIL = 16'h0004;

  // times in ps
  localparam longint RX_HALF = 15625;
  localparam longint SPI_HALF = 50000;
  localparam longint MICROSECOND = 1000000;

  // DAC lanes off at most 400 ns after the 32nd rising spi_clk edge of a write that starts a
  // soft reset, and at most 250 ns after the fence rises
  localparam longint LANES_OFF_LIMIT = 400000;
  localparam longint FENCE_LANES_LIMIT = 250000;

  // Bench bound on the fence state, from the START write to the first hold cycle. The
  // specification gives no figure beyond "a few rx_clk cycles".
  localparam longint FENCE_LIMIT = 600000;

  // The register file takes a read's snapshot 3 to 4 core cycles after the 8th rising spi_clk
  // edge. A probe read this many cycles or more from the first cycle of DONE must see BUSY or DONE.
  localparam int SNAPSHOT_DELAY = 3;
  localparam int PROBE_MARGIN = 4;

  // The rx side sees the fence drop through a synchronizer and starts at the next I cycle, so x[0]
  // is sent at most this long after a read that finds DP_IN_RESET = 0 (bench bound, 8 rx_clk periods).
  localparam longint SAMPLE_START_LIMIT = 16 * RX_HALF;

  // bypass: y[j] is x[j] within the rounding of the two transforms of 12-bit rails
  localparam int BYPASS_TOLERANCE = 8;
  localparam int BYPASS_SAMPLES = 160;

  // clearing pass (specification, section Clearing pass), which writes power_ram with the word of
  // the floor F at 12 bits, 2,048 with e = 0
  localparam int CLEAR_CYCLES = 512;
  localparam int POWER_FLOOR = 2048;

  // bench bound on the idle cycles between two sequences, and on a sequence start after a write
  localparam int IDLE_LIMIT = 4;

  // The SPI frame logic and the register file meet in cycles that the bench places from core_clk.
  // A START frame that must meet the wake or resume state needs this many cycles before its
  // 32nd edge.
  localparam int FRAME_LEAD = 400;

  // fewest fence cycles in which the bench places a START write, one cycle of margin each side
  localparam int FENCE_PLACE_MIN = 6;

  // run settings
  string  case_name = "case";
  longint rx_phase = 3100;
  int     probe_offset = PROBE_MARGIN;
  string  start_mode = "idle";
  bit     start_again;
  bit     repeat_test;
  bit     reset_during;
  bit     control_hold;
  bit     cut_frames;
  bit     access_after_end;
  longint end_cycle = -1;

  int     errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) begin
      $display("BENCH FAIL: %s (at %.3f us)", text, real'($time) / 1.0e6);
    end
  endfunction

  function automatic real microseconds(longint time_ps);
    return real'(time_ps) / 1.0e6;
  endfunction

  // ----------------------------------------------------------------------------
  // clocks

  longint cycle = -1;

  initial begin
    forever begin
      #4348;
      core_clk = 1'b1;
      #4347;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle_of($time);
  end

  initial begin
    void'($value$plusargs("rx_phase=%d", rx_phase));
    #(rx_phase);
    forever begin
      rx_clk = 1'b1;
      #(RX_HALF);
      rx_clk = 1'b0;
      #(RX_HALF);
    end
  end

  initial begin
    #(4 * 1000 * MICROSECOND);
    fail("watchdog: the run did not end within 4 ms");
    $display("BENCH FAIL: %s", case_name);
    $finish;
  end

  // ----------------------------------------------------------------------------
  // ADC lanes: random samples of about -14 dBFS, I cycle then Q cycle, bits 11..6 on the rising
  // edge and 5..0 on the falling edge, changing 3 ns after each edge

  int          adc_i[$];
  int          adc_q[$];
  longint      adc_time[$];
  bit          adc_in_i = 1'b0;
  logic [11:0] drive_i = 12'd0;
  logic [11:0] drive_q = 12'd0;

  always @(posedge rx_clk) begin
    adc_in_i = !adc_in_i;
    if (adc_in_i) begin
      drive_i = 12'($urandom_range(800) - 400);
      drive_q = 12'($urandom_range(800) - 400);
      adc_i.push_back(int'($signed(drive_i)));
      adc_q.push_back(int'($signed(drive_q)));
      adc_time.push_back($time);
    end
    #3000;
    adc_frame = adc_in_i;
    adc_data = adc_in_i ? drive_i[11:6] : drive_q[11:6];
  end

  always @(negedge rx_clk) begin
    #3000;
    adc_frame = adc_in_i;
    adc_data = adc_in_i ? drive_i[5:0] : drive_q[5:0];
  end

  // ----------------------------------------------------------------------------
  // DAC lanes, sampled 4 ns after each dac_clk edge

  longint      dac_edge = -1;
  longint      dac_longest_gap = 0;
  longint      lanes_on_time[$];
  bit          lanes_on_rising[$];
  int          dac_re[$];
  int          dac_im[$];
  longint      dac_time[$];
  logic [5:0]  high_data;
  logic        high_frame;
  longint      high_time;
  bit          have_high = 1'b0;
  bit          got_i = 1'b0;
  int          held_i;

  function automatic void dac_clock_edge();
    if (dac_edge >= 0 && $time > 2 * MICROSECOND && $time - dac_edge > dac_longest_gap) begin
      dac_longest_gap = $time - dac_edge;
    end
    dac_edge = $time;
  endfunction

  function automatic void note_lanes(longint at, bit rising);
    if (dac_data != 6'd0 || dac_frame) begin
      lanes_on_time.push_back(at);
      lanes_on_rising.push_back(rising);
    end
  endfunction

  always @(posedge dac_clk) begin
    longint at;
    at = $time;
    dac_clock_edge();
    #4000;
    note_lanes(at, 1'b1);
    high_data = dac_data;
    high_frame = dac_frame;
    high_time = at;
    have_high = 1'b1;
  end

  always @(negedge dac_clk) begin
    longint at;
    at = $time;
    dac_clock_edge();
    #4000;
    note_lanes(at, 1'b0);
    if (have_high) begin
      if (high_frame && dac_frame) begin
        got_i = 1'b1;
        held_i = int'($signed({high_data, dac_data}));
      end else if (!high_frame && !dac_frame && got_i) begin
        dac_re.push_back(held_i);
        dac_im.push_back(int'($signed({high_data, dac_data})));
        dac_time.push_back(high_time);
        got_i = 1'b0;
      end else begin
        got_i = 1'b0;
      end
    end
    have_high = 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Inside the chip: the soft reset sequence, the controller's command register and result
  // outputs, and the register file's write strobe of BLOCK_CYCLES_MAX, sampled in every cycle

  typedef struct {
    longint cycle;
    bit     fence;
    bit     hold;
    bit     clearing;
  } sequence_state_t;

  typedef struct {
    longint     cycle;
    bit         enable;
    logic [3:0] macro;
    logic [8:0] address;
    bit         write;
    bit         read;
  } command_entry_t;

  typedef struct packed {
    logic       done;
    logic [8:0] failed;
    logic [3:0] macro;
    logic [8:0] address;
    logic [4:0] bit_index;
    logic [2:0] element;
    logic       background;
    logic       expected;
  } result_state_t;

  typedef struct {
    longint        cycle;
    result_state_t state;
  } result_entry_t;

  sequence_state_t sequence_log[$];
  longint          hold_starts[$];
  longint          hold_ends[$];
  longint          fence_rises[$];
  longint          fence_falls[$];
  longint          clearing_falls[$];
  longint          strobe_cycles[$];
  command_entry_t  command_log[$];
  result_entry_t   result_log[$];

  function automatic result_state_t result_now();
    result_state_t state;
    state.done = dut.u_mbist_controller.done;
    state.failed = dut.u_mbist_controller.failed_macros;
    state.macro = dut.u_mbist_controller.first_macro;
    state.address = dut.u_mbist_controller.first_address;
    state.bit_index = dut.u_mbist_controller.first_bit;
    state.element = dut.u_mbist_controller.first_element;
    state.background = dut.u_mbist_controller.first_background;
    state.expected = dut.u_mbist_controller.first_expected;
    return state;
  endfunction

  always @(negedge core_clk) begin
    sequence_state_t     now;
    sequence_state_t     last;
    ocr_pkg::mbist_command_t command;
    result_state_t       state;
    now = '{cycle: cycle, fence: dut.u_spi_regs.fence, hold: !dut.u_spi_regs.dp_rst_n,
            clearing: dut.u_spi_regs.clearing};
    if (sequence_log.size() == 0) begin
      sequence_log.push_back(now);
    end else begin
      last = sequence_log[sequence_log.size() - 1];
      if (now.fence != last.fence || now.hold != last.hold || now.clearing != last.clearing) begin
        sequence_log.push_back(now);
        if (now.hold && !last.hold) begin
          hold_starts.push_back(cycle);
        end
        if (!now.hold && last.hold) begin
          hold_ends.push_back(cycle - 1);
        end
        if (now.fence && !last.fence) begin
          fence_rises.push_back(cycle);
        end
        if (!now.clearing && last.clearing) begin
          clearing_falls.push_back(cycle);
        end
        if (!now.fence && last.fence) begin
          fence_falls.push_back(cycle);
          sequence_ended(cycle);
        end
      end
    end
    if (dut.u_spi_regs.block_cycles_max_clear) begin
      strobe_cycles.push_back(cycle);
    end
    command = dut.u_mbist_controller.command;
    if (command.bist_enable || command.write || command.read) begin
      command_log.push_back('{cycle: cycle, enable: command.bist_enable, macro: command.macro,
                              address: command.address, write: command.write, read: command.read});
    end
    state = result_now();
    if (result_log.size() == 0 || result_log[result_log.size() - 1].state != state) begin
      result_log.push_back('{cycle: cycle, state: state});
    end
  end

  function automatic sequence_state_t state_at(longint at);
    for (int i = sequence_log.size() - 1; i >= 0; i--) begin
      if (sequence_log[i].cycle <= at) begin
        return sequence_log[i];
      end
    end
    return '{cycle: -1, fence: 1'b0, hold: 1'b0, clearing: 1'b0};
  endfunction

  function automatic longint first_after(longint list[$], longint after);
    foreach (list[i]) begin
      if (list[i] > after) begin
        return list[i];
      end
    end
    return -1;
  endfunction

  // ----------------------------------------------------------------------------
  // Memory contents at the end of every soft reset sequence, when the clearing pass has run and
  // nothing has been accepted yet: the seven cleared macros hold what they held after the first
  // clearing pass after rst_n, and a macro without an injected fault holds its clearing values.

  logic [31:0] reference_contents[MACRO_COUNT][MAX_WORDS];
  bit          have_reference;
  bit          fault_in[MACRO_COUNT];
  int          sequences_checked;

  function automatic bit cleared_macro(int macro);
    return macro != 1 && macro != 2;
  endfunction

  function automatic logic [31:0] clearing_value(int macro);
    return (macro == 7) ? 32'(POWER_FLOOR) : 32'd0;
  endfunction

  function automatic void sequence_ended(longint at);
    int          wrong_reference;
    int          wrong_value;
    logic [31:0] word;
    wrong_reference = 0;
    wrong_value = 0;
    for (int m = 0; m < MACRO_COUNT; m++) begin
      if (!cleared_macro(m)) begin
        continue;
      end
      for (int address = 0; address < macro_words(m); address++) begin
        word = contents[m][address] & width_mask(m);
        if (!have_reference) begin
          reference_contents[m][address] = word;
        end else if (word != reference_contents[m][address]) begin
          wrong_reference++;
          if (wrong_reference <= 3) begin
            fail($sformatf("%s word %0d is 0x%08h at the end of the sequence, 0x%08h after rst_n", macro_name(m),
                           address, word, reference_contents[m][address]));
          end
        end
        if (!fault_in[m] && word != clearing_value(m)) begin
          wrong_value++;
          if (wrong_value <= 3) begin
            fail($sformatf("%s word %0d is 0x%08h at the end of the sequence in cycle %0d, expected 0x%08h",
                           macro_name(m), address, word, at, clearing_value(m)));
          end
        end
      end
    end
    if (wrong_reference + wrong_value > 0) begin
      fail($sformatf("%0d words differ from the contents after rst_n, %0d from the clearing values", wrong_reference,
                     wrong_value));
    end
    if (have_reference) begin
      sequences_checked++;
    end
    $display("FIGURE sequence ended in cycle %0d, history_ram word 0 is 0x%08h, power_ram word 255 is 0x%04h", at,
             contents[8][0], contents[7][255]);
    have_reference = 1'b1;
  endfunction

  // ----------------------------------------------------------------------------
  // SPI master, mode 0, 10 MHz. Every write places its 32nd rising edge 2 ns after a rising
  // core_clk edge, so the register file performs it a fixed number of cycles later
  // (write_delay, measured once). release_cycle holds a frame at its 32nd edge until that cycle.

  longint spi_address_edge;
  longint spi_last_edge;
  longint aligned_cycle;
  longint release_cycle = -1;
  int     write_delay = -1;

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] data, input int cut_after,
                           output logic [15:0] answer);
    logic [31:0] word;
    word = {read, address, 8'h00, data};
    answer = 16'd0;
    spi_cs_n = 1'b0;
    for (int b = 0; b < 32; b++) begin
      if (b == cut_after) begin
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2 * SPI_HALF);
        return;
      end
      spi_mosi = word[31 - b];
      #(SPI_HALF);
      if ((read && b == 7) || (!read && b == 31)) begin
        do begin
          @(posedge core_clk);
          #500;
        end while (!read && cycle < release_cycle);
        aligned_cycle = cycle;
        #1500;
      end
      spi_clk = 1'b1;
      if (b == 7) begin
        spi_address_edge = $time;
      end
      if (b == 31) begin
        spi_last_edge = $time;
      end
      if (b >= 16) begin
        answer[31 - b] = spi_miso;
      end
      #(SPI_HALF);
      spi_clk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF);
  endtask

  // returns the cycle in which the register file performs the write
  task automatic write_register(logic [6:0] address, logic [15:0] value, output longint performed);
    logic [15:0] unused;
    spi_frame(1'b0, address, value, 32, unused);
    performed = aligned_cycle + write_delay;
  endtask

  task automatic write_register_at(logic [6:0] address, logic [15:0] value, longint target, output longint performed);
    logic [15:0] unused;
    release_cycle = target - write_delay;
    spi_frame(1'b0, address, value, 32, unused);
    release_cycle = -1;
    performed = aligned_cycle + write_delay;
    if (performed != target) begin
      fail($sformatf("write of 0x%02h performed in cycle %0d, the bench placed it for %0d", address, performed, target));
    end
  endtask

  task automatic read_register(logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b1, address, 16'd0, 32, value);
  endtask

  function automatic longint snapshot_cycle();
    return aligned_cycle + SNAPSHOT_DELAY;
  endfunction

  task automatic expect_register(logic [6:0] address, logic [15:0] want, string what);
    logic [15:0] got;
    read_register(address, got);
    if (got != want) begin
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, got, want));
    end
  endtask

  task automatic wait_status(int status_bit, bit level, longint limit, string what, output longint seen);
    logic [15:0] value;
    seen = -1;
    while ($time < limit) begin
      read_register(REG_STATUS, value);
      if (value[status_bit] == level) begin
        seen = snapshot_cycle();
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %0d by %.1f us", what, status_bit, level, microseconds(limit)));
  endtask

  // The write strobe of BLOCK_CYCLES_MAX marks the cycle in which the register file performs a
  // write. Every other write is performed the same number of cycles after its aligned edge.
  task automatic measure_write_delay();
    logic [15:0] unused;
    int          strobes;
    strobes = strobe_cycles.size();
    spi_frame(1'b0, REG_BLOCK_CYCLES_MAX, 16'd0, 32, unused);
    repeat (8) @(negedge core_clk);
    if (strobe_cycles.size() != strobes + 1) begin
      fail($sformatf("%0d write strobes for one write of BLOCK_CYCLES_MAX", strobe_cycles.size() - strobes));
      write_delay = 4;
      return;
    end
    write_delay = int'(strobe_cycles[strobes] - aligned_cycle);
    $display("FIGURE write performed %0d cycles after the aligned 32nd spi_clk edge", write_delay);
    if (write_delay < 2 || write_delay > 3) begin
      fail($sformatf("write performed at the edge %0d cycles after the 32nd edge, outside 3 to 4", write_delay + 1));
    end
  endtask

  // ----------------------------------------------------------------------------
  // expected results

  outcome_t expected;
  access_t  expected_accesses[$];
  bit       any_fault;

  function automatic void load_faults();
    fault_t faults[$];
    fault_t fault;
    string  text;
    string  refusal;
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      text = "none";
      if ($value$plusargs({"sram_fault:", macro_path(macro), "=%s"}, text)) begin
        any_fault = 1'b1;
        fault_in[macro] = 1'b1;
      end
      void'($value$plusargs({"model_fault:", macro_path(macro), "=%s"}, text));
      refusal = parse_fault(text, macro, fault);
      if (refusal.len() > 0) begin
        $fatal(1, "%s: %s", macro_path(macro), refusal);
      end
      if (fault.kind != FAULT_NONE) begin
        $display("- reference model: %s", fault_text(fault));
        faults.push_back(fault);
      end
    end
    expected = run_test(faults);
    accesses(expected_accesses);
    $display("- expected: %s, MBIST_STATUS 0x%04h MBIST_RESULT 0x%04h MBIST_FIRST_ADDRESS 0x%04h MBIST_FIRST_BIT 0x%04h",
             outcome_text(expected), expected.status, expected.result, expected.first_address, expected.first_bit);
    if (expected.reads_unwritten) begin
      fail("the reference model's result depends on the contents before the test, so it predicts nothing");
    end
  endfunction

  // ----------------------------------------------------------------------------
  // one test

  longint test_start;
  longint round_start;
  longint start_write;
  longint fail_visible;
  longint done_visible;

  // a register read during the test: the results appear once, at the first failing read
  function automatic void judge_busy_read(logic [6:0] address, logic [15:0] value, longint snapshot);
    bit early;
    bit settled;
    early = !expected.failed || snapshot < fail_visible - 1;
    settled = expected.failed && snapshot >= fail_visible + 2;
    case (address)
      REG_MBIST_STATUS: begin
        if ((value & ~MBIST_FAIL) != MBIST_BUSY || (early && (value & MBIST_FAIL) != 16'd0)
            || (settled && (value & MBIST_FAIL) == 16'd0)) begin
          fail($sformatf("MBIST_STATUS reads 0x%04h during the test, %0d cycles after the first failing read",
                         value, snapshot - fail_visible));
        end
      end
      REG_BLOCK_COUNT: begin
        if (value != 16'd0) begin
          fail($sformatf("BLOCK_COUNT reads %0d during the test", value));
        end
      end
      REG_STATUS: begin
        if (!value[STATUS_DP_IN_RESET] || value[STATUS_RX_IN_RESET] || value[STATUS_DAC_UNDERFLOW]
            || value[STATUS_ADC_OVERFLOW] || value[STATUS_PLAYING] || value[STATUS_COMMIT_PENDING]) begin
          fail($sformatf("STATUS reads 0x%04h during the test", value));
        end
      end
      REG_MBIST_RESULT: begin
        if ((value & ~expected.result) != 16'd0 || (early && value != 16'd0)
            || (settled && !value[expected.macro])) begin
          fail($sformatf("MBIST_RESULT reads 0x%04h during the test, %0d cycles after the first failing read",
                         value, snapshot - fail_visible));
        end
      end
      REG_MBIST_FIRST_ADDRESS, REG_MBIST_FIRST_BIT: begin
        if ((early && value != 16'd0)
            || (settled && value != ((address == REG_MBIST_FIRST_BIT) ? expected.first_bit : expected.first_address))
            || (!early && !settled && value != 16'd0
                && value != ((address == REG_MBIST_FIRST_BIT) ? expected.first_bit : expected.first_address))) begin
          fail($sformatf("register 0x%02h reads 0x%04h during the test, %0d cycles after the first failing read",
                         address, value, snapshot - fail_visible));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic string operation_text(bit write, bit read);
    if (write && read) begin
      return "write and read";
    end
    return write ? "write" : (read ? "read" : "nothing");
  endfunction

  // the controller's command register, cycle by cycle, against the schedule
  function automatic void check_commands(bit interrupted);
    int     wrong;
    int     enabled;
    longint relative;
    access_t want;
    wrong = 0;
    enabled = 0;
    foreach (command_log[i]) begin
      if (command_log[i].cycle < round_start) begin
        continue;
      end
      relative = command_log[i].cycle - test_start;
      if (command_log[i].enable) begin
        enabled++;
      end
      if (relative < ENABLE_ON_CYCLE || relative >= ENABLE_OFF_CYCLE || !command_log[i].enable) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("command register in test cycle %0d: BIST_EN %0d, %s", relative, command_log[i].enable,
                         operation_text(command_log[i].write, command_log[i].read)));
        end
        continue;
      end
      if (relative < FIRST_ACCESS_CYCLE || relative > LAST_ACCESS_CYCLE) begin
        if (command_log[i].write || command_log[i].read) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("command register in test cycle %0d: %s outside the accesses", relative,
                           operation_text(command_log[i].write, command_log[i].read)));
          end
        end
        continue;
      end
      want = expected_accesses[relative - FIRST_ACCESS_CYCLE];
      if (command_log[i].macro != 4'(want.macro) || command_log[i].address != 9'(want.address)
          || command_log[i].write != want.write || command_log[i].read != !want.write) begin
        wrong++;
        if (wrong <= 3) begin
          fail($sformatf("command register in test cycle %0d: macro %0d address %0d %s, expected %s %s address %0d",
                         relative, command_log[i].macro, command_log[i].address,
                         operation_text(command_log[i].write, command_log[i].read), macro_name(want.macro),
                         operation_text(want.write, !want.write), want.address));
        end
      end
    end
    if (!interrupted && enabled != ENABLE_OFF_CYCLE - ENABLE_ON_CYCLE) begin
      fail($sformatf("BIST_EN held by the command register in %0d cycles, expected %0d (cycles %0d to %0d)", enabled,
                     ENABLE_OFF_CYCLE - ENABLE_ON_CYCLE, ENABLE_ON_CYCLE, ENABLE_OFF_CYCLE - 1));
    end
    if (wrong > 0) begin
      fail($sformatf("%0d cycles of the command register differ from the schedule", wrong));
    end
  endfunction

  // every access of the test at the macro pins, and each macro's BIST_EN
  function automatic void check_pins(bit interrupted);
    int          wrong_access;
    int          wrong_edge;
    int          ports;
    int          found;
    pin_access_t pin;
    access_t     want;
    longint      want_edge;
    logic [31:0] mask;
    bit          ok;
    if (!interrupted && bist_log.size() != expected_accesses.size()) begin
      fail($sformatf("%0d test accesses at the macro pins, expected %0d", bist_log.size(), expected_accesses.size()));
    end
    wrong_access = 0;
    wrong_edge = 0;
    for (int i = 0; i < bist_log.size() && i < expected_accesses.size(); i++) begin
      pin = bist_log[i];
      want = expected_accesses[i];
      want_edge = test_start + want.cycle + COLLAR_DELAY + 1;
      mask = width_mask(want.macro);
      ok = pin.macro == want.macro && pin.address == want.address && pin.write == want.write && pin.read == !want.write;
      if (want.write) begin
        ok &= (pin.data & mask) == want.data && (pin.mask & mask) == mask && !pin.port_b;
      end else begin
        ok &= pin.port_b == !single_port(want.macro);
      end
      if (!ok) begin
        wrong_access++;
        if (wrong_access <= 4) begin
          fail({$sformatf("test access %0d: %s %s address %0d data 0x%08h mask 0x%08h port %s, ", i,
                          macro_name(pin.macro), operation_text(pin.write, pin.read), pin.address,
                          pin.data, pin.mask, pin.port_b ? "B" : "A"),
                $sformatf("expected %s %s address %0d data 0x%08h (background %0d element %0d)",
                          macro_name(want.macro), operation_text(want.write, !want.write), want.address, want.data,
                          want.background, want.element)});
        end
      end
      if (pin.edge_index != want_edge) begin
        wrong_edge++;
        if (wrong_edge <= 2) begin
          fail($sformatf("test access %0d taken at the edge that ends test cycle %0d, expected %0d", i,
                         pin.edge_index - test_start - 1, want.cycle + COLLAR_DELAY));
        end
      end
    end
    if (wrong_access > 0) begin
      fail($sformatf("%0d of %0d test accesses differ from March C- in macro, order, address, data or port",
                     wrong_access, bist_log.size()));
    end
    if (wrong_edge > 0) begin
      fail($sformatf("%0d of %0d test accesses are not at the edge that the schedule gives", wrong_edge,
                     bist_log.size()));
    end
    if (bist_log.size() > 0) begin
      $display("FIGURE test accesses at the macros from test cycle %0d to %0d (macro edges), %0d accesses",
               bist_log[0].edge_index - test_start - 1, bist_log[bist_log.size() - 1].edge_index - test_start - 1,
               bist_log.size());
    end

    // BIST_EN rises once at the edge that ends test cycle 0 and falls once at the edge that ends
    // the command's cycle 51,204, at every port of every macro
    for (int m = 0; m < MACRO_COUNT; m++) begin
      ports = single_port(m) ? 1 : 2;
      for (int port = 0; port < ports; port++) begin
        found = 0;
        foreach (enable_log[i]) begin
          if (enable_log[i].macro != m || enable_log[i].port != port || enable_log[i].edge_index <= round_start) begin
            continue;
          end
          found++;
          if (found == 1 && (!enable_log[i].value || !enable_log[i].on_edge
                             || enable_log[i].edge_index != test_start + ENABLE_ON_CYCLE + COLLAR_DELAY)) begin
            fail($sformatf("%s port %s: BIST_EN first changes to %0d at edge %0d of the test, expected a rise at %0d",
                           macro_name(m), port ? "B" : "A", enable_log[i].value, enable_log[i].edge_index - test_start,
                           ENABLE_ON_CYCLE + COLLAR_DELAY));
          end
          if (found == 2 && !interrupted && (enable_log[i].value || !enable_log[i].on_edge
                             || enable_log[i].edge_index != test_start + ENABLE_OFF_CYCLE + COLLAR_DELAY)) begin
            fail($sformatf("%s port %s: BIST_EN then changes to %0d at edge %0d of the test, expected a fall at %0d",
                           macro_name(m), port ? "B" : "A", enable_log[i].value, enable_log[i].edge_index - test_start,
                           ENABLE_OFF_CYCLE + COLLAR_DELAY));
          end
        end
        if (found != 2) begin
          fail($sformatf("%s port %s: BIST_EN changed %0d times in the test, expected twice", macro_name(m),
                         port ? "B" : "A", found));
        end
      end
    end
  endfunction

  // the controller's results, cycle by cycle: each macro's bit in the cycle c + 5 of its first
  // failing read, the first-fail fields with the first of them, DONE in cycle 51,207
  function automatic void check_results(longint until_cycle);
    result_state_t state;
    result_state_t at_start;
    result_entry_t want[$];
    result_entry_t seen[$];
    longint        next;
    longint        change;
    state = '0;
    next = test_start;
    forever begin
      change = test_start + DONE_CYCLE + 1;
      for (int m = 0; m < MACRO_COUNT; m++) begin
        if (expected.macro_fail_cycle[m] >= 0 && test_start + expected.macro_fail_cycle[m] + RECORD_DELAY > next
            && test_start + expected.macro_fail_cycle[m] + RECORD_DELAY < change) begin
          change = test_start + expected.macro_fail_cycle[m] + RECORD_DELAY;
        end
      end
      if (change == test_start + DONE_CYCLE + 1) begin
        state.done = 1'b1;
      end
      for (int m = 0; m < MACRO_COUNT; m++) begin
        if (expected.macro_fail_cycle[m] >= 0 && test_start + expected.macro_fail_cycle[m] + RECORD_DELAY == change) begin
          state.failed[m] = 1'b1;
          if (m == expected.macro) begin
            state.macro = 4'(expected.macro);
            state.address = 9'(expected.address);
            state.bit_index = 5'(expected.bit_index);
            state.element = 3'(expected.element);
            state.background = 1'(expected.background);
            state.expected = 1'(expected.expected);
          end
        end
      end
      want.push_back('{cycle: change, state: state});
      next = change;
      if (state.done) begin
        break;
      end
    end

    at_start = '0;
    foreach (result_log[i]) begin
      if (result_log[i].cycle <= test_start) begin
        at_start = result_log[i].state;
      end else if (result_log[i].cycle <= until_cycle) begin
        seen.push_back(result_log[i]);
      end
    end
    if (at_start != '0) begin
      fail($sformatf("the controller's results are 0x%09h in the first cycle of the test, expected 0", at_start));
    end
    for (int i = 0; i < want.size() || i < seen.size(); i++) begin
      if (i >= want.size() || i >= seen.size() || want[i].cycle != seen[i].cycle || want[i].state != seen[i].state) begin
        fail($sformatf("controller results: change %0d %s, expected %s", i,
                       (i < seen.size()) ? $sformatf("in test cycle %0d to 0x%09h", seen[i].cycle - test_start,
                                                     seen[i].state) : "missing",
                       (i < want.size()) ? $sformatf("in test cycle %0d to 0x%09h", want[i].cycle - test_start,
                                                     want[i].state) : "none"));
        break;
      end
    end
    if (seen.size() > 0) begin
      $display("FIGURE controller results change %0d times, DONE in test cycle %0d", seen.size(),
               seen[seen.size() - 1].cycle - test_start);
    end
  endfunction

  // hold state around the test, and the functional memory enables inside it
  function automatic void check_hold(longint hold_start, longint hold_end);
    int wrong;
    wrong = 0;
    foreach (functional_edges[i]) begin
      if (functional_edges[i] > hold_start && functional_edges[i] <= hold_end + 1) begin
        wrong++;
        if (wrong <= 2) begin
          fail($sformatf("%s functional memory enable at the edge that ends hold cycle %0d",
                         macro_name(functional_macros[i]), functional_edges[i] - 1 - hold_start));
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("functional memory enables at %0d edges inside the hold state", wrong));
    end
    for (int i = functional_edges.size() - 1; i >= 0; i--) begin
      if (functional_edges[i] <= hold_start) begin
        $display("FIGURE last functional memory enable before the hold at the edge that ends test cycle %0d",
                 functional_edges[i] - 1 - test_start);
        break;
      end
    end
    foreach (functional_edges[i]) begin
      if (functional_edges[i] > hold_end + 1) begin
        $display("FIGURE first functional memory enable after the hold at the edge that ends test cycle %0d",
                 functional_edges[i] - 1 - test_start);
        break;
      end
    end
  endfunction

  // the first write to every word that the datapath reads before writing, after the test
  function automatic void check_clearing(longint after_edge);
    int          wrong;
    longint      earliest;
    longint      latest;
    logic [31:0] want;
    wrong = 0;
    earliest = -1;
    latest = -1;
    for (int m = 0; m < MACRO_COUNT; m++) begin
      if (!cleared_macro(m)) begin
        continue;
      end
      want = clearing_value(m);
      for (int address = 0; address < macro_words(m); address++) begin
        if (!written[m][address] || (first_data[m][address] & width_mask(m)) != want
            || (first_mask[m][address] & width_mask(m)) != width_mask(m) || first_edge[m][address] <= after_edge) begin
          wrong++;
          if (wrong <= 3) begin
            fail($sformatf("%s address %0d: first write after the test %s", macro_name(m), address,
                           written[m][address] ? $sformatf("is 0x%08h mask 0x%08h at edge %0d", first_data[m][address],
                                                           first_mask[m][address], first_edge[m][address] - after_edge)
                                               : "never came"));
          end
          continue;
        end
        if (earliest < 0 || first_edge[m][address] < earliest) begin
          earliest = first_edge[m][address];
        end
        if (first_edge[m][address] > latest) begin
          latest = first_edge[m][address];
        end
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%0d words not cleared after the test", wrong));
    end else if (latest - earliest >= CLEAR_CYCLES) begin
      fail($sformatf("clearing writes span %0d cycles, the clearing pass takes %0d", latest - earliest + 1, CLEAR_CYCLES));
    end
    if (earliest >= 0) begin
      $display("FIGURE clearing writes at the edges %0d to %0d after the last test access", earliest - after_edge,
               latest - after_edge);
    end
  endfunction

  // DAC samples after the restart are the ADC samples at one fixed lag, from the first sample
  // that the rx side can have accepted after the clearing pass
  function automatic void check_bypass(longint after_time, longint restart_time);
    int  first;
    bit  match;
    first = -1;
    foreach (dac_time[k]) begin
      if (dac_time[k] > after_time && (dac_re[k] != 0 || dac_im[k] != 0)) begin
        first = k;
        break;
      end
    end
    if (first < 0 || first + BYPASS_SAMPLES > dac_re.size()) begin
      fail("too few DAC samples after the test to compare with the ADC samples");
      return;
    end
    for (int j = 0; j + BYPASS_SAMPLES <= adc_i.size(); j++) begin
      match = 1'b1;
      for (int k = 0; k < BYPASS_SAMPLES && match; k++) begin
        match = (dac_re[first + k] - adc_i[j + k] <= BYPASS_TOLERANCE)
                && (adc_i[j + k] - dac_re[first + k] <= BYPASS_TOLERANCE)
                && (dac_im[first + k] - adc_q[j + k] <= BYPASS_TOLERANCE)
                && (adc_q[j + k] - dac_im[first + k] <= BYPASS_TOLERANCE);
      end
      if (match) begin
        $display("FIGURE bypass after the test: the first DAC sample is the ADC sample sent %.3f us after the clearing pass",
                 microseconds(adc_time[j] - after_time));
        if (adc_time[j] <= after_time || adc_time[j] > restart_time) begin
          fail($sformatf("the first sample after the test was sent at %.3f us, outside %.3f to %.3f us",
                         microseconds(adc_time[j]), microseconds(after_time), microseconds(restart_time)));
        end
        return;
      end
    end
    fail($sformatf("the %0d DAC samples after the test match no run of ADC samples", BYPASS_SAMPLES));
  endfunction

  // lanes stay 0 from the fence to the end of the clearing pass, and come back at an I cycle
  function automatic void check_lanes(longint before_time, longint from_time, longint until_time);
    int on_before;
    int inside_window;
    int next;
    on_before = 0;
    inside_window = 0;
    next = -1;
    foreach (lanes_on_time[i]) begin
      if (lanes_on_time[i] < before_time && lanes_on_time[i] > before_time - 2 * MICROSECOND) begin
        on_before++;
      end
      if (lanes_on_time[i] >= from_time && lanes_on_time[i] <= until_time) begin
        inside_window++;
        if (inside_window <= 2) begin
          fail($sformatf("DAC lanes not 0 at the dac_clk edge at %.4f us, inside the sequence",
                         microseconds(lanes_on_time[i])));
        end
      end
      if (lanes_on_time[i] > until_time && next < 0) begin
        next = i;
      end
    end
    if (on_before == 0) begin
      fail("DAC lanes were already off before the write that started the sequence");
    end
    if (next < 0) begin
      fail("DAC lanes never came back on after the test");
    end else if (!lanes_on_rising[next]) begin
      fail($sformatf("DAC lanes came back on at a falling dac_clk edge at %.4f us", microseconds(lanes_on_time[next])));
    end
    if (inside_window > 0) begin
      fail($sformatf("DAC lanes not 0 at %0d dac_clk edges inside the sequence", inside_window));
    end
  endfunction

  // ----------------------------------------------------------------------------
  // soft reset sequences around the test

  // cycles from the CONTROL = 0 write to the first resume cycle, resume cycles, fence cycles and
  // cycles from the last hold cycle to the first idle one, measured on one plain soft reset
  longint wake_span = -1;
  longint resume_span = -1;
  longint fence_span = -1;
  longint hold_to_idle = -1;

  task automatic hold_until_entered(longint after, string what);
    longint limit;
    limit = $time + 20 * MICROSECOND;
    while (first_after(hold_starts, after) < 0 && $time < limit) begin
      @(negedge core_clk);
    end
    if (first_after(hold_starts, after) < 0) begin
      fail({what, ": the sequence did not reach the hold state within 20 us"});
    end
  endtask

  task automatic sequence_until_ended(longint after, string what);
    longint limit;
    limit = $time + 40 * MICROSECOND;
    while (first_after(fence_falls, after) < 0 && $time < limit) begin
      @(negedge core_clk);
    end
    if (first_after(fence_falls, after) < 0) begin
      fail({what, ": the sequence did not end within 40 us"});
    end
  endtask

  task automatic measure_sequence();
    longint performed;
    longint ended;
    longint resume_start;
    longint risen;
    write_register(REG_CONTROL, 16'h0001, performed);
    hold_until_entered(performed, "plain soft reset");
    risen = first_after(fence_rises, performed - 1);
    fence_span = first_after(hold_starts, performed) - risen;
    #(2 * MICROSECOND);
    write_register(REG_CONTROL, 16'h0000, performed);
    sequence_until_ended(performed, "plain soft reset");
    ended = first_after(fence_falls, performed);
    hold_to_idle = ended - first_after(hold_ends, performed - 1);
    resume_start = -1;
    foreach (sequence_log[i]) begin
      if (sequence_log[i].cycle > performed && sequence_log[i].fence && !sequence_log[i].hold
          && !sequence_log[i].clearing && resume_start < 0) begin
        resume_start = sequence_log[i].cycle;
      end
    end
    wake_span = resume_start - performed;
    resume_span = ended - resume_start;
    $display("FIGURE plain soft reset: hold left %0d cycles after the CONTROL = 0 write, resume from %0d to %0d",
             first_after(hold_ends, performed - 1) - performed, wake_span, wake_span + resume_span - 1);
    $display("FIGURE plain soft reset: fence state of %0d cycles, first idle cycle %0d cycles after the last hold cycle",
             fence_span, hold_to_idle);
    if (resume_start < 0 || resume_span < 3) begin
      fail($sformatf("plain soft reset: resume state of %0d cycles is too short to place a START in it", resume_span));
    end
  endtask

  // ----------------------------------------------------------------------------
  // one test, from the START write to the recovered datapath

  task automatic self_test_round(int round, bit interrupted);
    logic [15:0]     value;
    logic [6:0]      polled [6];
    longint          performed;
    longint          control_write;
    longint          snapshot;
    longint          probe_start;
    longint          gap;
    longint          done_seen;
    longint          in_reset_end;
    longint          lanes_before;
    longint          lanes_from;
    longint          lanes_until;
    longint          clearing_end;
    longint          reset_fall;
    longint          hold_start;
    longint          hold_end;
    longint          released;
    longint          ended;
    longint          target;
    longint          access_cycle;
    longint          carrier_write;
    longint          carrier_start;
    longint          carrier_hold_end;
    longint          same_hold;
    sequence_state_t seen_state;
    int              blocks_before;
    int              rises;
    int              holds;
    int              carrying;
    int              poll;
    int              last_count;
    bit              probed;

    polled = '{REG_MBIST_STATUS, REG_STATUS, REG_MBIST_RESULT, REG_MBIST_FIRST_ADDRESS, REG_MBIST_FIRST_BIT,
               REG_BLOCK_COUNT};
    read_register(REG_BLOCK_COUNT, value);
    blocks_before = int'(value);
    round_start = cycle;
    bist_log.delete();
    functional_edges.delete();
    functional_macros.delete();
    watch_functional = 1'b1;
    watch_clearing = 1'b0;
    control_write = -1;

    // START from idle, in the fence or hold of a soft reset, or in its wake or resume state
    lanes_before = $time;
    if (start_mode == "idle") begin
      write_register(REG_MBIST_CONTROL, 16'h0001, start_write);
      lanes_from = spi_last_edge + LANES_OFF_LIMIT;
    end else if (start_mode == "fence") begin

      // The fence lasts a few rx_clk cycles, far less than the frame that would follow a
      // CONTROL = 1 frame. So a first test carries a sequence whose hold ends at a known cycle,
      // CONTROL = 1 written in its wake state starts a new sequence once it is idle, and START
      // meets the fence of that new sequence.
      write_register(REG_MBIST_CONTROL, 16'h0001, carrier_write);
      while ((command_log.size() == 0 || command_log[command_log.size() - 1].cycle <= carrier_write)
             && $time < edge_time(carrier_write) + 40 * MICROSECOND) begin
        @(negedge core_clk);
      end
      carrier_start = -1;
      foreach (command_log[i]) begin
        if (command_log[i].cycle > carrier_write && carrier_start < 0) begin
          carrier_start = command_log[i].cycle;
        end
      end
      if (carrier_start < 0) begin
        fail("first test: no command of the controller within 40 us of START");
        return;
      end
      carrier_hold_end = carrier_start + HOLD_CYCLES - 1;
      target = carrier_hold_end + hold_to_idle + 1 + fence_span / 2;
      if (fence_span < FENCE_PLACE_MIN || target - FRAME_LEAD <= carrier_hold_end) begin
        fail($sformatf("the fence state of %0d cycles is too short to place a START write in it", fence_span));
      end
      while (cycle < target - 3 * FRAME_LEAD) begin
        @(negedge core_clk);
      end
      write_register_at(REG_CONTROL, 16'h0001, target - FRAME_LEAD, control_write);
      seen_state = state_at(control_write);
      if (first_after(hold_ends, carrier_start - 1) != carrier_hold_end || !seen_state.fence || seen_state.hold
          || !seen_state.clearing) begin
        fail($sformatf("first test: hold ended in test cycle %0d, CONTROL = 1 in cycle %0d met fence %0d hold %0d clearing %0d",
                       first_after(hold_ends, carrier_start - 1) - carrier_start, control_write - carrier_start,
                       seen_state.fence, seen_state.hold, seen_state.clearing));
      end

      // the judged test from here
      round_start = cycle;
      bist_log.delete();
      functional_edges.delete();
      functional_macros.delete();
      watch_clearing = 1'b0;
      write_register_at(REG_MBIST_CONTROL, 16'h0001, target, start_write);
      released = -1;
      foreach (fence_rises[i]) begin
        if (fence_rises[i] < start_write) begin
          released = fence_rises[i];
        end
      end
      for (longint c = start_write - 1; c <= start_write + 1; c++) begin
        seen_state = state_at(c);
        if (released <= carrier_hold_end || !seen_state.fence || seen_state.hold || seen_state.clearing
            || (first_after(hold_starts, released - 1) >= 0 && first_after(hold_starts, released - 1) <= c)
            || (first_after(fence_falls, released - 1) >= 0 && first_after(fence_falls, released - 1) <= c)) begin
          fail($sformatf("the START write in cycle %0d did not meet the fence state (fence rose in %0d, fence %0d hold %0d clearing %0d in %0d)",
                         start_write, released, seen_state.fence, seen_state.hold, seen_state.clearing, c));
        end
      end
      $display("FIGURE START in the fence state: performed %0d cycles after the fence rose, CONTROL = 1 %0d cycles after the first test's hold",
               start_write - released, control_write - carrier_hold_end);
      lanes_from = edge_time(released) + FENCE_LANES_LIMIT;
    end else begin
      write_register(REG_CONTROL, 16'h0001, control_write);
      lanes_from = spi_last_edge + LANES_OFF_LIMIT;
      hold_until_entered(control_write, "CONTROL = 1 before START");
      #(2 * MICROSECOND);
      if (start_mode == "hold") begin
        write_register(REG_MBIST_CONTROL, 16'h0001, start_write);
      end else begin
        write_register(REG_CONTROL, 16'h0000, control_write);
        target = (start_mode == "wake") ? control_write + wake_span - 60 : control_write + wake_span + resume_span / 2;
        if (target < control_write + FRAME_LEAD || wake_span < 0) begin
          fail($sformatf("the %s state is too short to place a START frame in it", start_mode));
        end
        write_register_at(REG_MBIST_CONTROL, 16'h0001, target, start_write);
        for (longint c = start_write - 1; c <= start_write + 1; c++) begin
          seen_state = state_at(c);
          if (!seen_state.fence || seen_state.hold || seen_state.clearing != (start_mode == "wake")) begin
            fail($sformatf("the START write in cycle %0d did not meet the %s state (fence %0d hold %0d clearing %0d in %0d)",
                           start_write, start_mode, seen_state.fence, seen_state.hold, seen_state.clearing, c));
          end
        end
      end
    end
    $display("- test %0d: START performed in cycle %0d (%s)", round, start_write, start_mode);
    expect_register(REG_MBIST_STATUS, MBIST_BUSY, "MBIST_STATUS just after START");
    expect_register(REG_MBIST_CONTROL, 16'd0, "MBIST_CONTROL during the test");

    // A new START clears the results of the test before.
    if ((round > 0 || start_mode == "fence") && expected.failed) begin
      for (int i = 2; i < 5; i++) begin
        read_register(polled[i], value);
        if (snapshot_cycle() >= start_write + expected.cycle) begin
          fail("the fault shows too early to see the results cleared by a new START");
        end else if (value != 16'd0) begin
          fail($sformatf("register 0x%02h reads 0x%04h after a new START, before the first failing read",
                         polled[i], value));
        end
      end
    end
    if (start_again) begin
      write_register(REG_MBIST_CONTROL, 16'h0001, performed);
    end
    if (control_hold) begin
      write_register(REG_CONTROL, 16'h0001, performed);
    end
    if (start_mode == "hold" || start_mode == "fence") begin
      write_register(REG_CONTROL, 16'h0000, control_write);
    end

    // the first cycle of the test
    while ((command_log.size() == 0 || command_log[command_log.size() - 1].cycle <= start_write)
           && $time < edge_time(start_write) + 40 * MICROSECOND) begin
      @(negedge core_clk);
    end
    test_start = -1;
    foreach (command_log[i]) begin
      if (command_log[i].cycle > start_write && test_start < 0) begin
        test_start = command_log[i].cycle;
      end
    end
    if (test_start < 0) begin
      fail("no command of the controller within 40 us of START");
      return;
    end
    hold_start = -1;
    foreach (hold_starts[i]) begin
      if (hold_starts[i] <= test_start) begin
        hold_start = hold_starts[i];
      end
    end
    $display("FIGURE START write to the first test cycle: %0d cycles, hold started %0d cycles before it",
             test_start - start_write, test_start - hold_start);
    if (start_mode == "hold") begin
      if (test_start != start_write + 1) begin
        fail($sformatf("START in the hold state: the test starts %0d cycles after the write, expected 1",
                       test_start - start_write));
      end
      if (hold_start < 0 || hold_start >= start_write
          || (first_after(hold_ends, hold_start - 1) >= 0 && first_after(hold_ends, hold_start - 1) < test_start)) begin
        fail("START in the hold state: the sequence was not in the hold state at the write");
      end
    end else begin
      if (hold_start != test_start) begin
        fail($sformatf("the test starts in cycle %0d, the hold state in cycle %0d", test_start, hold_start));
      end
      if ((start_mode == "idle" || start_mode == "fence") && (test_start - start_write) * CLOCK_PERIOD > FENCE_LIMIT) begin
        fail($sformatf("first test cycle %.3f us after the START write",
                       microseconds(edge_time(test_start) - edge_time(start_write))));
      end
    end

    // START in the fence: the test starts in the first cycle of that sequence's hold state
    if (start_mode == "fence") begin
      same_hold = first_after(hold_starts, start_write);
      ended = first_after(fence_falls, start_write);
      $display("FIGURE START in the fence state: the hold began %0d cycles after the write, the test in hold cycle %0d",
               same_hold - start_write, test_start - same_hold);
      if (same_hold < 0 || test_start != same_hold) begin
        fail($sformatf("START in the fence state: the test starts %0d cycles after the first hold cycle of that sequence, expected 0",
                       test_start - same_hold));
      end
      if (ended >= 0 && ended <= test_start) begin
        fail($sformatf("START in the fence state: the sequence ended in cycle %0d, before the test started in %0d",
                       ended, test_start));
      end
    end
    if (start_mode == "wake" || start_mode == "resume") begin
      ended = first_after(fence_falls, start_write);
      released = first_after(fence_rises, ended - 1);
      $display("FIGURE START in the %s state: the running sequence ended %0d cycles after the write, the next fence rose %0d cycles later",
               start_mode, ended - start_write, released - ended);
      if (ended < 0 || released < 0 || released - ended > IDLE_LIMIT || hold_start < released) begin
        fail("START in the wake or resume state: no new sequence right after the running one");
      end
      lanes_from = edge_time(released) + FENCE_LANES_LIMIT;
    end
    fail_visible = expected.failed ? test_start + expected.cycle + RECORD_DELAY : -1;
    done_visible = test_start + DONE_CYCLE + 1;

    // rst_n in mid-test stops it at once and clears every self-test register
    if (interrupted) begin
      #(200 * MICROSECOND);
      reset_fall = $time;
      rst_n = 1'b0;
      start_clearing_watch();
      last_count = bist_log.size();
      #(MICROSECOND);
      if (bist_log.size() != last_count || edge_time(bist_log[last_count - 1].edge_index) > reset_fall) begin
        fail("test accesses went on after rst_n fell");
      end
      rst_n = 1'b1;
      #(MICROSECOND);
      expect_register(REG_MBIST_STATUS, 16'd0, "MBIST_STATUS in the first frame after rst_n");
      expect_register(REG_MBIST_RESULT, 16'd0, "MBIST_RESULT after rst_n");
      expect_register(REG_MBIST_FIRST_ADDRESS, 16'd0, "MBIST_FIRST_ADDRESS after rst_n");
      expect_register(REG_MBIST_FIRST_BIT, 16'd0, "MBIST_FIRST_BIT after rst_n");
      wait_status(STATUS_DP_IN_RESET, 1'b0, $time + 40 * MICROSECOND, "clearing pass after rst_n", in_reset_end);
      check_clearing(cycle_of(reset_fall));
      check_commands(1'b1);
      check_pins(1'b1);
      $display("FIGURE test cut by rst_n after %0d accesses", bist_log.size());
      return;
    end

    // frames cut by spi_cs_n in mid-test: none of them may act
    if (cut_frames) begin
      #(100 * MICROSECOND);
      write_register(REG_SCRATCH, 16'h5A5A, performed);
      spi_frame(1'b0, REG_CONTROL, 16'h0001, 31, value);
      spi_frame(1'b0, REG_SCRATCH, 16'hA5A5, 20, value);
      spi_frame(1'b0, REG_MBIST_CONTROL, 16'h0001, 31, value);
      spi_frame(1'b1, REG_MBIST_RESULT, 16'h0000, 12, value);
      expect_register(REG_SCRATCH, 16'h5A5A, "SCRATCH after cut frames");
      read_register(REG_MBIST_STATUS, value);
      judge_busy_read(REG_MBIST_STATUS, value, snapshot_cycle());
      read_register(REG_CONTROL, value);
      if (value != 16'd0) begin
        fail($sformatf("CONTROL reads 0x%04h after a write cut short", value));
      end
    end

    // reads during the test, then one probe read timed against DONE
    probe_start = edge_time(done_visible + probe_offset - SNAPSHOT_DELAY) - 15 * SPI_HALF - 1000;
    probed = 1'b0;
    poll = 0;
    done_seen = -1;
    while (done_seen < 0 && $time < edge_time(done_visible) + 100 * MICROSECOND) begin
      if (!probed && $time + 4 * MICROSECOND > probe_start) begin
        if (probe_start < $time) begin
          fail("the probe read came too late");
        end else begin
          #(probe_start - $time);
        end
        release_cycle = -1;
        read_register(REG_MBIST_STATUS, value);
        probed = 1'b1;
        snapshot = snapshot_cycle();
        $display("FIGURE probe read at DONE plus %0d cycles (snapshot at plus %0d): MBIST_STATUS 0x%04h", probe_offset,
                 snapshot - done_visible, value);
        if (snapshot - done_visible <= -PROBE_MARGIN) begin
          judge_busy_read(REG_MBIST_STATUS, value, snapshot);
        end
        if (snapshot - done_visible >= PROBE_MARGIN && value != expected.status) begin
          fail($sformatf("MBIST_STATUS reads 0x%04h %0d cycles after DONE", value, snapshot - done_visible));
        end
        if ((value & MBIST_DONE) != 16'd0 || access_after_end) begin
          done_seen = snapshot;
        end
        continue;
      end
      if (probed) begin
        read_register(REG_MBIST_STATUS, value);
        if ((value & MBIST_DONE) != 16'd0) begin
          done_seen = snapshot_cycle();
        end
        continue;
      end
      read_register(polled[poll % 6], value);
      judge_busy_read(polled[poll % 6], value, snapshot_cycle());
      poll++;
      gap = longint'($urandom_range(15, 5)) * MICROSECOND;
      if ($time + gap + 4 * MICROSECOND > probe_start) begin
        gap = (probe_start > $time + 4 * MICROSECOND) ? probe_start - $time - 4 * MICROSECOND : 0;
      end
      #(gap);
    end
    if (done_seen < 0) begin
      fail("DONE never came");
      return;
    end
    if (!access_after_end) begin
      $display("FIGURE START write to DONE: %0d cycles, the first read with DONE at %0d", done_visible - start_write,
               done_seen - start_write);
    end

    // a write in the first core cycle after the sequence has ended
    if (access_after_end) begin
      if (end_cycle >= 0) begin
        release_cycle = end_cycle - write_delay;
      end else begin
        release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        fork
          begin
            sequence_until_ended(test_start, "test");
            release_cycle = first_after(fence_falls, test_start) + 20;
          end
        join_none
      end
      spi_frame(1'b0, REG_CONTROL, 16'h0001, 32, value);
      release_cycle = -1;
      access_cycle = aligned_cycle + write_delay;
      ended = first_after(fence_falls, test_start);
      if (end_cycle < 0) begin
        $display("RERUN +end_cycle=%0d", ended);
        fail("the access was placed by a measuring run, the case needs its second run");
      end else if (ended != end_cycle || access_cycle != ended) begin
        fail($sformatf("the sequence ended in cycle %0d (%0d in the measuring run), the write was performed in %0d",
                       ended, end_cycle, access_cycle));
      end
      $display("FIGURE CONTROL = 1 performed %0d cycles after the test's sequence ended", access_cycle - ended);
      lanes_until = edge_time(first_after(clearing_falls, test_start));
      released = first_after(fence_rises, access_cycle);
      if (released < 0 || released - access_cycle > IDLE_LIMIT) begin
        fail("CONTROL = 1 in the first cycle after the sequence ended started no new sequence");
      end else begin
        $display("FIGURE the next sequence's fence rose %0d cycles after the write", released - access_cycle);
      end
      expect_register(REG_MBIST_STATUS, expected.status, "MBIST_STATUS after the write");
      hold_until_entered(access_cycle, "CONTROL = 1 after the test");
      write_register(REG_CONTROL, 16'h0000, control_write);
    end

    // CONTROL written during the test keeps the sequence in the hold state past DONE
    if (control_hold) begin
      #(20 * MICROSECOND);
      read_register(REG_STATUS, value);
      if (!value[STATUS_DP_IN_RESET]) begin
        fail("the datapath left reset after DONE while CONTROL was 1");
      end
      write_register(REG_CONTROL, 16'h0000, control_write);
    end

    // the end of the hold state
    hold_end = first_after(hold_ends, test_start - 1);
    while (hold_end < 0 && $time < edge_time(done_visible) + 100 * MICROSECOND) begin
      @(negedge core_clk);
      hold_end = first_after(hold_ends, test_start - 1);
    end
    if (hold_end < 0) begin
      fail("the sequence never left the hold state");
      return;
    end
    $display("FIGURE hold state from test cycle %0d to %0d", hold_start - test_start, hold_end - test_start);
    if (control_hold) begin
      if (hold_end < control_write || hold_end > control_write + 2) begin
        fail($sformatf("the hold state ended %0d cycles after the CONTROL = 0 write", hold_end - control_write));
      end
    end else if (hold_end != test_start + HOLD_CYCLES - 1) begin
      fail($sformatf("the hold state ended in test cycle %0d, expected %0d", hold_end - test_start, HOLD_CYCLES - 1));
    end

    // clearing pass and restart
    sequence_until_ended(access_after_end ? control_write : hold_end, "test");
    clearing_end = edge_time(first_after(clearing_falls, access_after_end ? control_write : hold_end));
    wait_status(STATUS_DP_IN_RESET, 1'b0, $time + 60 * MICROSECOND, "end of the clearing pass", in_reset_end);
    if (!access_after_end) begin
      lanes_until = clearing_end;
    end
    read_register(REG_BLOCK_COUNT, value);
    if (int'(value) > 1 || int'(value) >= blocks_before) begin
      fail($sformatf("BLOCK_COUNT reads %0d after the test, %0d before it", value, blocks_before));
    end

    // results
    expect_register(REG_MBIST_STATUS, expected.status, "MBIST_STATUS after the test");
    expect_register(REG_MBIST_RESULT, expected.result, "MBIST_RESULT");
    expect_register(REG_MBIST_FIRST_ADDRESS, expected.first_address, "MBIST_FIRST_ADDRESS");
    expect_register(REG_MBIST_FIRST_BIT, expected.first_bit, "MBIST_FIRST_BIT");

    // samples flow again
    while ($time < edge_time(in_reset_end) + 120 * MICROSECOND
           && (dac_time.size() == 0 || dac_time[dac_time.size() - 1] < clearing_end + 40 * MICROSECOND)) begin
      #(MICROSECOND);
    end
    if (!any_fault) begin
      check_bypass(clearing_end, edge_time(in_reset_end) + SAMPLE_START_LIMIT);
    end
    carrying = 0;
    foreach (dac_time[k]) begin
      if (dac_time[k] > clearing_end && (dac_re[k] != 0 || dac_im[k] != 0)) begin
        if (carrying == 0) begin
          $display("FIGURE START to the first DAC sample that is not zero: %.3f us",
                   microseconds(dac_time[k] - edge_time(start_write)));
        end
        carrying++;
      end
    end
    if (carrying < BYPASS_SAMPLES) begin
      fail($sformatf("%0d DAC samples that are not zero within 40 us of the restart", carrying));
    end

    // START in the fence: no second sequence
    if (start_mode == "fence") begin
      rises = 0;
      holds = 0;
      foreach (fence_rises[i]) begin
        if (fence_rises[i] > start_write) begin
          rises++;
        end
      end
      foreach (hold_starts[i]) begin
        if (hold_starts[i] > start_write) begin
          holds++;
        end
      end
      $display("FIGURE START in the fence state: %0d fence rises and %0d hold states from the write to %.1f us after the restart",
               rises, holds, microseconds($time - clearing_end));
      if (rises != 0 || holds != 1) begin
        fail($sformatf("START in the fence state: %0d new sequences and %0d hold states after the write, expected 0 and 1",
                       rises, holds));
      end
    end
    read_register(REG_STATUS, value);
    if (value[STATUS_DP_IN_RESET] || value[STATUS_RX_IN_RESET] || value[STATUS_DAC_UNDERFLOW]
        || value[STATUS_ADC_OVERFLOW] || !value[STATUS_PLAYING]) begin
      fail($sformatf("STATUS reads 0x%04h after the test", value));
    end
    expect_register(REG_MBIST_STATUS, expected.status, "MBIST_STATUS after the restart");
    expect_register(REG_MBIST_RESULT, expected.result, "MBIST_RESULT after the restart");
    expect_register(REG_MBIST_FIRST_ADDRESS, expected.first_address, "MBIST_FIRST_ADDRESS after the restart");
    expect_register(REG_MBIST_FIRST_BIT, expected.first_bit, "MBIST_FIRST_BIT after the restart");

    // inside the chip during the test
    watch_functional = 1'b0;
    check_commands(1'b0);
    check_pins(1'b0);
    check_results(cycle);
    check_hold(hold_start, hold_end);
    check_clearing(bist_log.size() > 0 ? bist_log[bist_log.size() - 1].edge_index : test_start);
    check_lanes(lanes_before, lanes_from, lanes_until);
  endtask

  // ----------------------------------------------------------------------------
  // run

  task automatic bring_up();
    logic [15:0] value;
    longint      seen;
    longint      limit;
    longint      performed;
    write_register(REG_BYPASS, 16'h0001, performed);
    write_register(REG_COMMIT, 16'h0000, performed);
    wait_status(STATUS_DP_IN_RESET, 1'b0, $time + 40 * MICROSECOND, "clearing pass after rst_n", seen);
    wait_status(STATUS_PLAYING, 1'b1, $time + 80 * MICROSECOND, "playback", seen);
    value = 16'd0;
    limit = $time + 100 * MICROSECOND;
    while (value < 16'd4 && $time < limit) begin
      read_register(REG_BLOCK_COUNT, value);
    end
    if (value < 16'd4) begin
      fail($sformatf("BLOCK_COUNT reads %0d before the test", value));
    end
  endtask

  // first writes after the last test access
  always @(posedge core_clk) begin
    if (watch_functional && !watch_clearing && bist_log.size() == expected_accesses.size() && bist_log.size() > 0) begin
      start_clearing_watch();
    end
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("probe=%d", probe_offset));
    void'($value$plusargs("start=%s", start_mode));
    void'($value$plusargs("end_cycle=%d", end_cycle));
    start_again = $test$plusargs("start_again");
    repeat_test = $test$plusargs("repeat");
    reset_during = $test$plusargs("reset_during");
    control_hold = $test$plusargs("control_hold");
    cut_frames = $test$plusargs("cut_frames");
    access_after_end = $test$plusargs("access_after_end");
    if (start_mode != "idle" && start_mode != "fence" && start_mode != "hold" && start_mode != "wake"
        && start_mode != "resume") begin
      $fatal(1, "unknown start '%s'", start_mode);
    end
    load_faults();

    #(MICROSECOND);
    rst_n = 1'b1;
    #(MICROSECOND);
    expect_register(REG_MBIST_STATUS, 16'd0, "MBIST_STATUS in the first frame after rst_n");
    expect_register(REG_MBIST_RESULT, 16'd0, "MBIST_RESULT after rst_n");
    expect_register(REG_MBIST_FIRST_ADDRESS, 16'd0, "MBIST_FIRST_ADDRESS after rst_n");
    expect_register(REG_MBIST_FIRST_BIT, 16'd0, "MBIST_FIRST_BIT after rst_n");
    measure_write_delay();
    bring_up();
    if (start_mode == "fence" || start_mode == "wake" || start_mode == "resume") begin
      measure_sequence();
      bring_up();
    end

    if (reset_during) begin
      self_test_round(0, 1'b1);
      bring_up();
    end
    self_test_round(0, 1'b0);
    if (repeat_test) begin
      self_test_round(1, 1'b0);
    end
    if (problems.size() > 0) begin
      foreach (problems[i]) begin
        if (i < 3) begin
          fail(problems[i]);
        end
      end
      fail($sformatf("%0d problems at the macro pins", problems.size()));
    end
    if (sequences_checked == 0) begin
      fail("no memory contents were checked at the end of a sequence");
    end
    $display("FIGURE memory contents checked at the end of %0d sequences", sequences_checked);
    $display("FIGURE longest dac_clk gap: %.3f ns", real'(dac_longest_gap) / 1000.0);
    if (dac_longest_gap > 2 * RX_HALF + 100) begin
      fail($sformatf("dac_clk stopped for %.3f ns", real'(dac_longest_gap) / 1000.0));
    end
    if (errors == 0) begin
      $display("BENCH PASS: %s", case_name);
    end else begin
      $display("BENCH FAIL: %s, %0d errors", case_name, errors);
    end
    $finish;
  end

endmodule
