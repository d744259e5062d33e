`timescale 1ns / 1ps

// Self-checking top-level testbench of maewo_ocr, driven at the pins only
module maewo_ocr_tb;

  import ocr_model_pkg::*;
  import ocr_tb_pkg::*;

  // pins
  logic core_clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_clk = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic rx_clk = 1'b0;
  logic [5:0] adc_data = 6'd0;
  logic adc_frame = 1'b0;
  wire dac_clk;
  wire [5:0] dac_data;
  wire dac_frame;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;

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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // register map
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_COMMIT = 7'h03;
  localparam logic [6:0] REG_BLOCK_COUNT = 7'h04;
  localparam logic [6:0] REG_APPLIED_BLOCK = 7'h05;
  localparam logic [6:0] REG_BLOCK_CYCLES = 7'h06;
  localparam logic [6:0] REG_BLOCK_CYCLES_MAX = 7'h07;
  localparam logic [6:0] REG_SCRATCH = 7'h08;
  localparam logic [6:0] REG_BYPASS = 7'h10;
  localparam logic [6:0] REG_BULK_DELAY = 7'h11;
  localparam logic [6:0] REG_FIRST_BIN0 = 7'h20;
  localparam logic [6:0] REG_LAST_BIN0 = 7'h21;
  localparam logic [6:0] REG_STEP0 = 7'h22;
  localparam logic [6:0] REG_GAIN0 = 7'h23;
  localparam logic [6:0] REG_DELAY0 = 7'h24;
  localparam logic [6:0] REG_FIRST_BIN1 = 7'h28;
  localparam logic [6:0] REG_LAST_BIN1 = 7'h29;
  localparam logic [6:0] REG_STEP1 = 7'h2A;
  localparam logic [6:0] REG_GAIN1 = 7'h2B;
  localparam logic [6:0] REG_DELAY1 = 7'h2C;

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_DP_IN_RESET = 1;
  localparam int STATUS_RX_IN_RESET = 2;
  localparam int STATUS_DAC_UNDERFLOW = 3;
  localparam int STATUS_ADC_OVERFLOW = 4;
  localparam int STATUS_PLAYING = 5;

  // limits
  localparam int BLOCK_CYCLES_LIMIT = 840;
  localparam real LATENCY_LIMIT_NS = 26000.0;
  localparam real FENCE_BOUND_NS = 400.0;

  // The DAC launch registers have no asynchronous reset; their zero load passes a register
  // stage after rst_n falls, so the lanes must be zero from this many rx_clk periods on.
  localparam real RESET_LANE_PERIODS = 4.0;
  localparam real PLAY_TIMEOUT_NS = 60000.0;
  localparam int ALIGN_SEARCH = 240;
  localparam int DELAY_LIMIT = 31;
  localparam int CLEAR_CYCLES = 512;

  // run settings
  string test_name = "workload";
  real core_period = 8.695;
  real rx_period = 31.25;
  real rx_stretch = 0.0;
  real core_hold = 0.0;
  real watchdog_ns = 1500000.0;

  // ----------------------------------------------------------------------------
  // failure reporting

  // $finish ends the run at the end of the time step, so later code must not report a pass
  bit failed = 1'b0;

  function automatic void fail(string text);
    if (!failed) begin
      $display("BENCH FAIL: %s (at %.3f ns)", text, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // ----------------------------------------------------------------------------
  // clocks

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if (test_name == "fast_rate") begin
      rx_period = 28.409;
    end
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_hold > 0.0 && !core_clk) begin
          #(core_hold);
          core_hold = 0.0;
        end
      end
      begin
        #3.1;
        forever begin
          if (rx_stretch > 0.0) begin
            #(rx_stretch);
            rx_stretch = 0.0;
          end
          rx_clk = 1'b1;
          #(rx_period / 2.0);
          rx_clk = 1'b0;
          #(rx_period / 2.0);
        end
      end
      begin
        while ($realtime < watchdog_ns) begin
          #1000.0;
        end
        fail($sformatf("watchdog: run %s did not finish within %.0f us", test_name, watchdog_ns / 1000.0));
      end
    join_none
  end

  // ----------------------------------------------------------------------------
  // ADC source: two channels of band-limited noise plus the feedback path

  // About -26 dBFS per channel: the transform saturates above about -18 dBFS of band-limited noise
  // in both channels, and the uncancelled feedback raises the level by up to 4 dB.
  channel_source lower_channel = new(-3.0 / 16.0, 2.0 / 16.0, 100.0);
  channel_source upper_channel = new(3.0 / 16.0, 2.0 / 16.0, 100.0);

  // feedback: two taps (0.45 - 0.20j, 0.25) on the DAC samples, feedback_lag samples late
  bit feedback_on = 1'b0;
  int feedback_lag = 0;
  int feedback_first = -1;

  int adc_i[$];
  int adc_q[$];
  real adc_time[$];
  real wanted_re[$];
  real wanted_im[$];
  int adc_dac_count[$];
  int adc_clipped = 0;
  event adc_event;

  bit adc_full_scale = 1'b0;

  // carrier on the centre of bin 20 (1.25 MHz), at the same phase in every block
  real carrier_amplitude = 0.0;
  bit adc_cycle_i = 1'b0;
  bit adc_sending = 1'b0;

  // While adc_broken is set, no cycle pair makes a sample: an I cycle is followed by a cycle
  // with mixed frame bits, or a mixed cycle by a Q cycle. Frame bits per slot, in the order
  // first cycle rising, first falling, second rising, second falling.
  bit adc_broken = 1'b0;
  int broken_slot = 0;
  logic [3:0] broken_frames[4] = '{4'b1110, 4'b1101, 4'b1000, 4'b0100};
  logic [3:0] slot_frames = 4'b0000;
  logic [11:0] drive_i = 12'd0;
  logic [11:0] drive_q = 12'd0;

  int dac_re[$];
  int dac_im[$];
  real dac_time[$];

  function automatic void build_adc_sample();
    real re;
    real im;
    real part_re;
    real part_im;
    int tap;
    int value_i;
    int value_q;
    lower_channel.next(re, im);
    upper_channel.next(part_re, part_im);
    re += part_re;
    im += part_im;
    if (adc_full_scale) begin
      re = real'($urandom_range(4095)) - 2048.0;
      im = real'($urandom_range(4095)) - 2048.0;
    end
    if (carrier_amplitude > 0.0) begin
      re += carrier_amplitude * $cos(2.0 * PI * real'((20 * adc_i.size()) % 256) / 256.0 + PI / 4.0);
      im += carrier_amplitude * $sin(2.0 * PI * real'((20 * adc_i.size()) % 256) / 256.0 + PI / 4.0);
    end
    wanted_re.push_back(re);
    wanted_im.push_back(im);
    tap = dac_re.size() - 1 - feedback_lag;
    if (feedback_on && tap >= 1) begin
      if (feedback_first < 0) begin
        feedback_first = adc_i.size();
      end
      re += 0.45 * dac_re[tap] + 0.20 * dac_im[tap] + 0.25 * dac_re[tap - 1];
      im += 0.45 * dac_im[tap] - 0.20 * dac_re[tap] + 0.25 * dac_im[tap - 1];
    end
    value_i = round_to_int(re);
    value_q = round_to_int(im);
    if (value_i != saturate12(value_i) || value_q != saturate12(value_q)) begin
      adc_clipped++;
    end
    value_i = saturate12(value_i);
    value_q = saturate12(value_q);
    drive_i = value_i[11:0];
    drive_q = value_q[11:0];
    adc_i.push_back(value_i);
    adc_q.push_back(value_q);
    adc_time.push_back($realtime);
    adc_dac_count.push_back(dac_re.size());
    ->adc_event;
  endfunction

  // I cycle then Q cycle; rising edge carries bits 11..6, falling edge bits 5..0
  always @(posedge rx_clk) begin
    adc_cycle_i = !adc_cycle_i;
    if (adc_cycle_i) begin
      adc_sending = !adc_broken;
      slot_frames = adc_broken ? broken_frames[broken_slot % 4] : {4{adc_sending}} & 4'b1100;
      broken_slot++;
      if (adc_sending) begin
        build_adc_sample();
      end else begin
        drive_i = 12'($urandom());
        drive_q = 12'($urandom());
      end
    end
    #3.0;
    adc_frame = adc_cycle_i ? slot_frames[3] : slot_frames[1];
    adc_data = adc_cycle_i ? drive_i[11:6] : drive_q[11:6];
  end

  always @(negedge rx_clk) begin
    #3.0;
    adc_frame = adc_cycle_i ? slot_frames[2] : slot_frames[0];
    adc_data = adc_cycle_i ? drive_i[5:0] : drive_q[5:0];
  end

  // ----------------------------------------------------------------------------
  // DAC monitor

  bit monitor_on = 1'b0;
  real dac_edge_time = -1.0e9;
  real zero_from = 1.0e30;
  real zero_until = -1.0;
  real lenient_from = 1.0e30;
  real lenient_until = -1.0;

  logic [5:0] high_bits = 6'd0;
  logic high_frame = 1'b0;
  real high_time = 0.0;
  bit have_high = 1'b0;
  bit got_i = 1'b0;
  bit frame_synced = 1'b0;
  int held_i = 0;
  real held_i_time = 0.0;
  event dac_event;

  function automatic bit in_window(real time_ns, real from_time, real to_time);
    return time_ns >= from_time && time_ns <= to_time;
  endfunction

  function automatic void check_lanes(real edge_time);
    if (!monitor_on) begin
      return;
    end
    if ($isunknown(dac_data) || $isunknown(dac_frame)) begin
      fail($sformatf("DAC lanes unknown after the dac_clk edge at %.3f ns", edge_time));
    end
    if (in_window(edge_time, zero_from, zero_until) && (dac_data != 6'd0 || dac_frame != 1'b0)) begin
      fail($sformatf("DAC lanes %b and frame %b not zero at the dac_clk edge at %.3f ns, inside the reset window %.1f..%.1f ns",
                     dac_data, dac_frame, edge_time, zero_from, zero_until));
    end
  endfunction

  function automatic void assemble(logic [5:0] high, logic [5:0] low, logic frame_high, logic frame_low, real edge_time);
    int value;
    bit lenient;
    lenient = in_window(edge_time, lenient_from, lenient_until);
    value = int'(signed'({high, low}));
    if (frame_high !== frame_low) begin
      if (!lenient && frame_synced) begin
        fail($sformatf("DAC frame lane differs between the two edges of the cycle at %.3f ns", edge_time));
      end
      frame_synced = 1'b0;
      got_i = 1'b0;
      return;
    end
    if (frame_high) begin
      if (got_i && !lenient && frame_synced) begin
        fail($sformatf("DAC frame high in two cycles in a row at %.3f ns", edge_time));
      end
      got_i = 1'b1;
      held_i = value;
      held_i_time = edge_time;
      frame_synced = 1'b1;
    end else if (got_i) begin
      dac_re.push_back(held_i);
      dac_im.push_back(value);
      dac_time.push_back(held_i_time);
      got_i = 1'b0;
      ->dac_event;
    end else begin
      if (!lenient && frame_synced) begin
        fail($sformatf("DAC frame low in two cycles in a row at %.3f ns", edge_time));
      end
      frame_synced = 1'b0;
    end
  endfunction

  // sample a quarter period after each edge_time, so no race with the lanes
  always @(posedge dac_clk) begin
    real edge_time;
    edge_time = $realtime;
    dac_edge_time = edge_time;
    #4.0;
    check_lanes(edge_time);
    high_bits = dac_data;
    high_frame = dac_frame;
    high_time = edge_time;
    have_high = monitor_on;
  end

  always @(negedge dac_clk) begin
    dac_edge_time = $realtime;
    #4.0;
    check_lanes(dac_edge_time);
    if (have_high) begin
      assemble(high_bits, dac_data, high_frame, dac_frame, high_time);
    end
    have_high = 1'b0;
  end

  int dac_clk_rises = 0;

  always @(posedge dac_clk) begin
    dac_clk_rises++;
  end

  // dac_clk must run and be known whenever the monitor is on
  initial begin
    forever begin
      #(4.0 * rx_period);
      if (monitor_on && ($isunknown(dac_clk) || $realtime - dac_edge_time > 4.0 * rx_period)) begin
        fail($sformatf("dac_clk is %b and has not toggled since %.3f ns", dac_clk, dac_edge_time));
      end
    end
  end

  // every lane transition must sit on a dac_clk edge (window -0.5..+1.5 ns; zero in simulation)
  always @(dac_data or dac_frame) begin
    real change;
    change = $realtime;
    #0.001;
    if (monitor_on && change - dac_edge_time > 1.5) begin
      fail($sformatf("DAC lane changed at %.3f ns, %.3f ns after the last dac_clk edge", change, change - dac_edge_time));
    end
  end

  // ----------------------------------------------------------------------------
  // SPI master, mode 0, 10 MHz

  localparam real SPI_HALF = 50.0;
  int spi_frames = 0;
  real spi_last_edge = 0.0;

  // spi_clk held low for spi_stall_ns after this many rising edges of the next frame
  int spi_stall_bits = 0;
  real spi_stall_ns = 0.0;

  task automatic spi_frame(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                           input int bits, output logic [15:0] read_data);
    logic [31:0] word;
    logic miso_bit;
    word = {read, address, 8'h5A, write_data};
    read_data = 16'd0;
    if (rst_n && spi_miso !== 1'b0) begin
      fail($sformatf("MISO is %b while spi_cs_n is high", spi_miso));
    end
    spi_cs_n = 1'b0;
    for (int b = 0; b < bits; b++) begin
      spi_mosi = (b < 32) ? word[31 - b] : 1'($urandom_range(1));
      #(SPI_HALF);
      spi_clk = 1'b1;
      if (b == 31) begin
        spi_last_edge = $realtime;
      end
      miso_bit = spi_miso;
      if (rst_n && (!read || b < 16 || b >= 32) && miso_bit !== 1'b0) begin
        fail($sformatf("MISO is %b at bit %0d of a %s frame to 0x%02h, outside the read data", miso_bit, b,
                       read ? "read" : "write", address));
      end
      if (b >= 16 && b < 32) begin
        read_data[31 - b] = miso_bit;
      end
      #(SPI_HALF);
      spi_clk = 1'b0;
      if (b + 1 == spi_stall_bits) begin
        #(spi_stall_ns);
        spi_stall_bits = 0;
      end
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_frames++;
    #(SPI_HALF);
    if (rst_n && spi_miso !== 1'b0) begin
      fail($sformatf("MISO is %b after spi_cs_n rose", spi_miso));
    end
  endtask

  task automatic spi_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    spi_frame(1'b0, address, value, 32, unused);
  endtask

  task automatic spi_read(logic [6:0] address, output logic [15:0] value);
    spi_frame(1'b1, address, 16'h0000, 32, value);
    if ($isunknown(value)) begin
      fail($sformatf("read of 0x%02h returned unknown bits %b", address, value));
    end
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] value, string what);
    logic [15:0] got;
    spi_read(address, got);
    if (got !== value) begin
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, got, value));
    end
  endtask

  // ----------------------------------------------------------------------------
  // parameter sets as the host keeps them

  params_t shadow;
  params_t active;

  function automatic logic [15:0] register_of(params_t set, logic [6:0] address);
    case (address)
      REG_BYPASS: return 16'(set.bypass);
      REG_BULK_DELAY: return 16'(set.bulk_delay);
      REG_FIRST_BIN0: return 16'(set.first_bin0);
      REG_LAST_BIN0: return 16'(set.last_bin0);
      REG_STEP0: return 16'(set.step0);
      REG_GAIN0: return 16'(set.gain0);
      REG_DELAY0: return 16'(set.delay0);
      REG_FIRST_BIN1: return 16'(set.first_bin1);
      REG_LAST_BIN1: return 16'(set.last_bin1);
      REG_STEP1: return 16'(set.step1);
      REG_GAIN1: return 16'(set.gain1);
      REG_DELAY1: return 16'(set.delay1);
      default: return 16'd0;
    endcase
  endfunction

  // what the register keeps of a written value
  function automatic params_t with_register(params_t set, logic [6:0] address, logic [15:0] value);
    case (address)
      REG_BYPASS: set.bypass = value[0];
      REG_BULK_DELAY: set.bulk_delay = (value[7:0] > BULK_MAX) ? BULK_MAX : int'(value[7:0]);
      REG_FIRST_BIN0: set.first_bin0 = value[7:0];
      REG_LAST_BIN0: set.last_bin0 = value[7:0];
      REG_STEP0: set.step0 = value[7:0];
      REG_GAIN0: set.gain0 = value[9:0];
      REG_DELAY0: set.delay0 = value[4:0];
      REG_FIRST_BIN1: set.first_bin1 = value[7:0];
      REG_LAST_BIN1: set.last_bin1 = value[7:0];
      REG_STEP1: set.step1 = value[7:0];
      REG_GAIN1: set.gain1 = value[9:0];
      REG_DELAY1: set.delay1 = value[4:0];
      default: ;
    endcase
    return set;
  endfunction

  logic [6:0] shadow_addresses[12] = '{REG_BYPASS, REG_BULK_DELAY, REG_FIRST_BIN0, REG_LAST_BIN0, REG_STEP0, REG_GAIN0,
                                       REG_DELAY0, REG_FIRST_BIN1, REG_LAST_BIN1, REG_STEP1, REG_GAIN1, REG_DELAY1};

  task automatic write_shadow(logic [6:0] address, logic [15:0] value);
    spi_write(address, value);
    shadow = with_register(shadow, address, value);
  endtask

  // write every shadow register that differs from the wanted set
  task automatic load_shadow(params_t set);
    for (int i = 0; i < 12; i++) begin
      if (register_of(set, shadow_addresses[i]) != register_of(shadow, shadow_addresses[i])) begin
        write_shadow(shadow_addresses[i], register_of(set, shadow_addresses[i]));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // epochs: one per reset, each with its own sample and block numbering

  real epoch_release[$];
  real epoch_request[$];
  int epoch_adc_first[$];
  params_t epoch_initial[$];
  int set_epoch[$];
  int set_block[$];
  params_t set_value[$];
  bit commit_open = 1'b0;
  int last_applied = 0;
  // DAC samples of epoch judge_stop_epoch from judge_stop_from on are not judged
  int judge_stop_epoch = -1;
  real judge_stop_from = 1.0e30;

  // Between these times the DAC FIFO may run dry: a zero sample where the model has a non-zero
  // one is then taken as sent in an empty slot, and the samples after it must follow in order.
  real underflow_from = 1.0e30;
  real underflow_until = -1.0;
  int inserted_zeros = 0;

  // state of the epoch being judged
  int current = -1;
  ocr_model model;
  bit aligned = 1'b0;
  bit fenced = 1'b0;
  int align_adc = 0;
  int align_dac = 0;
  int epoch_first_dac = 0;
  int compared = 0;
  int compared_total = 0;
  real latency_low = 1.0e30;
  real latency_high = -1.0;
  real latency_worst = -1.0;
  event aligned_event;

  function automatic void begin_epoch(params_t initial_set);
    epoch_release.push_back($realtime);
    epoch_request.push_back(1.0e30);
    epoch_adc_first.push_back(adc_i.size());
    epoch_initial.push_back(initial_set);
  endfunction

  function automatic ocr_model new_model(int epoch);
    ocr_model fresh;
    fresh = new(epoch_initial[epoch]);
    for (int i = 0; i < set_epoch.size(); i++) begin
      if (set_epoch[i] == epoch) begin
        void'(fresh.apply_params(set_block[i], set_value[i]));
      end
    end
    return fresh;
  endfunction

  function automatic bit dac_is_zero(int index);
    return dac_re[index] == 0 && dac_im[index] == 0;
  endfunction

  // Find x[0] among the ADC samples after the release and y[0] among the DAC samples:
  // the model of each candidate must reproduce 256 DAC samples exactly.
  task automatic align_epoch(int first_nonzero);
    ocr_model candidate;
    int first_output;
    int start;
    int equal_count;
    int best_count;
    int best_adc;
    int best_dac;
    best_count = -1;
    best_adc = -1;
    best_dac = -1;
    for (int offset = epoch_adc_first[current]; offset < epoch_adc_first[current] + ALIGN_SEARCH; offset++) begin
      if (offset + 256 > adc_i.size()) begin
        break;
      end
      candidate = new_model(current);
      for (int i = 0; i < 256; i++) begin
        candidate.push_x(adc_i[offset + i], adc_q[offset + i]);
      end
      candidate.run_block();
      candidate.run_block();
      first_output = -1;
      for (int j = 0; j < 256 && first_output < 0; j++) begin
        if (candidate.y_re[j] != 0 || candidate.y_im[j] != 0) begin
          first_output = j;
        end
      end
      if (first_output < 0) begin
        continue;
      end
      start = first_nonzero - first_output;
      if (start < epoch_first_dac) begin
        continue;
      end
      equal_count = 0;
      for (int j = 0; j < 256; j++) begin
        if (dac_re[start + j] == candidate.y_re[j] && dac_im[start + j] == candidate.y_im[j]) begin
          equal_count++;
        end
      end
      if (equal_count > best_count) begin
        best_count = equal_count;
        best_adc = offset;
        best_dac = start;
      end
      if (equal_count == 256) begin
        model = candidate;
        align_adc = offset;
        align_dac = start;
        aligned = 1'b1;
        break;
      end
    end
    if (!aligned) begin
      $display("alignment of reset %0d failed: best candidate x[0] = ADC sample %0d, y[0] = DAC sample %0d, %0d of 256 equal",
               current, best_adc, best_dac, best_count);
      if (best_adc >= 0) begin
        candidate = new_model(current);
        for (int i = 0; i < 256; i++) begin
          candidate.push_x(adc_i[best_adc + i], adc_q[best_adc + i]);
        end
        candidate.run_block();
        candidate.run_block();
        for (int j = 0; j < 8; j++) begin
          $display("  y[%0d]: expected (%0d, %0d), DAC sample %0d is (%0d, %0d)", j, candidate.y_re[j], candidate.y_im[j],
                   best_dac + j, dac_re[best_dac + j], dac_im[best_dac + j]);
        end
      end
      fail($sformatf("no ADC/DAC alignment reproduces the DAC output after reset %0d (first non-zero DAC sample %0d)",
                     current, first_nonzero));
    end

    // the first sample after the clearing pass is taken
    if (adc_time[align_adc] < epoch_release[current] + CLEAR_CYCLES * core_period - 4.0 * rx_period
        || adc_time[align_adc] > epoch_release[current] + CLEAR_CYCLES * core_period + 1000.0) begin
      fail($sformatf("x[0] arrived %.1f ns after the end of reset %0d, expected %.1f to %.1f ns (clearing pass, then the next sample)",
                     adc_time[align_adc] - epoch_release[current], current, CLEAR_CYCLES * core_period - 4.0 * rx_period,
                     CLEAR_CYCLES * core_period + 1000.0));
    end

    // everything before y[0] is zero
    for (int i = epoch_first_dac; i < align_dac; i++) begin
      if (!dac_is_zero(i)) begin
        fail($sformatf("DAC sample %0d before playback is (%0d, %0d), not zero", i, dac_re[i], dac_im[i]));
      end
    end
    $display("reset %0d aligned: x[0] is ADC sample %0d (%.1f ns after the reset ended), y[0] is DAC sample %0d, pin latency %.1f ns",
             current, align_adc, adc_time[align_adc] - epoch_release[current], align_dac, dac_time[align_dac] - adc_time[align_adc]);
    ->aligned_event;
  endtask

  // compute model outputs up to y[index]
  task automatic model_upto(int index);
    while (model.outputs_ready() <= index) begin
      while (commit_open) begin
        #100.0;
      end
      while (!model.block_ready()) begin
        if (align_adc + model.x_re.size() < adc_i.size()) begin
          model.push_x(adc_i[align_adc + model.x_re.size()], adc_q[align_adc + model.x_re.size()]);
        end else begin
          @(adc_event);
        end
      end
      model.run_block();
    end
  endtask

  int mismatches = 0;

  task automatic report_latency();
    if (aligned && compared > 0) begin
      $display("reset %0d: %0d samples compared, pin latency %.3f ns (spread %.3f ns)", current, compared, latency_high,
               latency_high - latency_low);
    end
  endtask

  // judge every DAC sample in order
  task automatic judge_output();
    int position;
    int first_nonzero;
    int j;
    real t;
    real latency;
    position = 0;
    first_nonzero = -1;
    forever begin
      while (position >= dac_re.size()) begin
        @(dac_event);
      end
      t = dac_time[position];

      // next reset epoch
      if (current + 1 < epoch_release.size() && t >= epoch_release[current + 1]) begin
        report_latency();
        current++;
        aligned = 1'b0;
        fenced = 1'b0;
        compared = 0;
        latency_low = 1.0e30;
        latency_high = -1.0;
        first_nonzero = -1;
        epoch_first_dac = position;
        inserted_zeros = 0;
      end
      if (current < 0 || (current == judge_stop_epoch && t >= judge_stop_from)) begin
        position++;
        continue;
      end

      // before playback: find the first non-zero sample, then align
      if (!aligned) begin
        if (first_nonzero < 0) begin
          if (!dac_is_zero(position)) begin
            first_nonzero = position;
          end else if (t > epoch_release[current] + PLAY_TIMEOUT_NS) begin
            fail($sformatf("no playback within %.0f us after reset %0d", PLAY_TIMEOUT_NS / 1000.0, current));
          end
          position++;
          continue;
        end
        if (dac_re.size() < first_nonzero + 256) begin
          @(dac_event);
          continue;
        end
        while (commit_open) begin
          #100.0;
        end
        align_epoch(first_nonzero);
        position = align_dac;
        continue;
      end

      // playback: exact match with the model
      j = position - align_dac - inserted_zeros;
      if (fenced) begin
        if (!dac_is_zero(position)) begin
          fail($sformatf("DAC sample %0d is (%0d, %0d) after the fence, expected zero", position, dac_re[position],
                         dac_im[position]));
        end
        position++;
        continue;
      end
      model_upto(j);
      if (in_window(t, underflow_from, underflow_until) && dac_is_zero(position)
          && (model.y_re[j] != 0 || model.y_im[j] != 0)) begin
        inserted_zeros++;
        latency_low = 1.0e30;
        latency_high = -1.0;
        position++;
        continue;
      end
      if (dac_re[position] != model.y_re[j] || dac_im[position] != model.y_im[j]) begin
        // at the reset request the output turns to zero, possibly inside a sample
        if (t >= epoch_request[current] && (dac_re[position] == 0 || dac_re[position] == model.y_re[j])
            && (dac_im[position] == 0 || dac_im[position] == model.y_im[j])) begin
          fenced = 1'b1;
          $display("reset %0d: DAC output (%0d, %0d) from sample %0d (y[%0d] is (%0d, %0d)), %.1f ns after the reset request",
                   current, dac_re[position], dac_im[position], position, j, model.y_re[j], model.y_im[j],
                   t - epoch_request[current]);
          position++;
          continue;
        end
        mismatches++;
        $display("MISMATCH y[%0d] (block %0d, position %0d) at DAC sample %0d, %.3f ns: expected (%0d, %0d), got (%0d, %0d)",
                 j, j / 128, 128 + j % 128, position, t, model.y_re[j], model.y_im[j], dac_re[position], dac_im[position]);
        if (mismatches >= 8) begin
          fail($sformatf("DAC output differs from the model from y[%0d] on", j - 7));
        end
      end else if (mismatches > 0) begin
        fail("DAC output differs from the model");
      end
      if (t < epoch_request[current]) begin
        latency = t - adc_time[align_adc + j];
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
        if (latency_high - latency_low > 0.01) begin
          fail($sformatf("pin latency changed from %.3f to %.3f ns at y[%0d]", latency_low, latency_high, j));
        end
      end
      compared++;
      compared_total++;
      position++;
    end
  endtask

  initial begin
    fork
      judge_output();
    join_none
  end

  // ----------------------------------------------------------------------------
  // helpers for the runs

  task automatic wait_aligned(int epoch);
    while (!(current == epoch && aligned)) begin
      @(aligned_event or dac_event);
    end
  endtask

  // wait until the model has judged y up to the given index
  task automatic wait_compared(int samples);
    while (!(aligned && compared >= samples)) begin
      @(dac_event);
    end
  endtask

  task automatic wait_adc_samples(int count);
    int target;
    target = adc_i.size() + count;
    while (adc_i.size() < target) begin
      @(adc_event);
    end
  endtask

  // estimated block start: the last sample of the block has been captured and passed the FIFO
  function automatic real block_start_estimate(int block);
    int index;
    index = align_adc + 128 * block + 127;
    if (index < adc_time.size()) begin
      return adc_time[index] + 1.5 * rx_period + 4.0 * core_period;
    end
    return adc_time[adc_time.size() - 1] + real'(index - adc_time.size() + 1) * 2.0 * rx_period + 1.5 * rx_period
           + 4.0 * core_period;
  endfunction

  function automatic int block_now();
    return (adc_i.size() - align_adc - 128) / 128;
  endfunction

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    spi_read(REG_STATUS, status);
  endtask

  // After COMMIT: wait for the take, then hand the set to the model from APPLIED_BLOCK on.
  task automatic resolve_commit(params_t set, real commit_time, int low_block, int high_block, bit check_range);
    logic [15:0] status;
    logic [15:0] applied;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      if (polls == 0 && check_range && !status[STATUS_COMMIT_PENDING]
          && block_start_estimate(low_block) > commit_time + 2000.0) begin
        fail($sformatf("COMMIT_PENDING is 0 right after the commit at %.1f ns, %.1f ns before the next block start",
                       commit_time, block_start_estimate(low_block) - commit_time));
      end
      polls++;
      if (polls > 12) begin
        fail("COMMIT_PENDING did not clear within 12 status reads after a commit");
      end
    end while (status[STATUS_COMMIT_PENDING]);
    spi_read(REG_APPLIED_BLOCK, applied);
    if (check_range && (int'(applied) < low_block || int'(applied) > high_block)) begin
      fail($sformatf("commit at %.1f ns was taken by block %0d, expected block %0d..%0d from the sample times",
                     commit_time, applied, low_block, high_block));
    end
    set_epoch.push_back(epoch_release.size() - 1);
    set_block.push_back(int'(applied));
    set_value.push_back(set);
    if (aligned && current == epoch_release.size() - 1) begin
      if (!model.apply_params(int'(applied), set)) begin
        fail($sformatf("APPLIED_BLOCK %0d names a block that had already started before the commit", applied));
      end
    end
    active = set;
    last_applied = int'(applied);
    $display("commit taken by block %0d: %s", applied, params_text(set));
    commit_open = 1'b0;
  endtask

  task automatic commit(params_t set);
    load_shadow(set);
    commit_open = 1'b1;
    spi_write(REG_COMMIT, 16'h0001);
    resolve_commit(shadow, spi_last_edge, 0, 65535, 1'b0);
  endtask

  // commit with the 32nd spi_clk edge at a given time, and the block that must take it
  task automatic commit_at(real edge_time);
    int low_block;
    int high_block;
    wait_until(edge_time - 3150.0);
    commit_open = 1'b1;
    spi_write(REG_COMMIT, 16'h0001);
    low_block = 0;
    while (block_start_estimate(low_block) < spi_last_edge - 400.0) begin
      low_block++;
    end
    high_block = low_block;
    while (block_start_estimate(high_block) < spi_last_edge + 400.0) begin
      high_block++;
    end
    resolve_commit(shadow, spi_last_edge, low_block, high_block, 1'b1);
  endtask

  // whole-chip reset, with the SPI frame logic quiet while rst_n rises
  task automatic chip_reset(real low_ns);
    if (epoch_request.size() > 0) begin
      epoch_request[epoch_request.size() - 1] = $realtime;
    end
    rst_n = 1'b0;
    zero_from = $realtime + RESET_LANE_PERIODS * rx_period;
    zero_until = $realtime + low_ns;
    lenient_from = $realtime;
    lenient_until = $realtime + low_ns + 20.0 * rx_period;
    #(low_ns);
    rst_n = 1'b1;
    shadow = default_params();
    active = default_params();
    begin_epoch(active);
  endtask

  // soft reset through CONTROL, held for hold_ns
  task automatic soft_reset(logic [15:0] control, real hold_ns, params_t pending, bit with_pending);
    logic [15:0] status;
    spi_write(REG_CONTROL, control);
    epoch_request[epoch_request.size() - 1] = spi_last_edge;
    zero_from = spi_last_edge + FENCE_BOUND_NS;
    zero_until = 1.0e30;
    lenient_from = spi_last_edge;
    lenient_until = 1.0e30;

    // inside the reset
    read_status(status);
    if (!status[STATUS_DP_IN_RESET] || status[STATUS_RX_IN_RESET] != control[1] || status[STATUS_PLAYING]) begin
      fail($sformatf("STATUS 0x%04h during the reset by CONTROL 0x%04h (DP_IN_RESET 1, RX_IN_RESET %0d, PLAYING 0 expected)",
                     status, control, control[1]));
    end
    expect_register(REG_CONTROL, control, "CONTROL during the reset");
    if (with_pending) begin
      load_shadow(pending);
      commit_open = 1'b1;
      spi_write(REG_COMMIT, 16'h0001);
      read_status(status);
      if (!status[STATUS_COMMIT_PENDING]) begin
        fail("a commit during the datapath reset was taken before the reset ended");
      end
    end
    wait_until(zero_from + hold_ns);

    // release, and an access in the first frame after it
    spi_write(REG_CONTROL, 16'h0000);
    zero_until = spi_last_edge;
    lenient_until = spi_last_edge + 20.0 * rx_period;
    epoch_release.push_back(spi_last_edge);
    epoch_request.push_back(1.0e30);
    epoch_adc_first.push_back(adc_i.size());
    epoch_initial.push_back(active);
    read_status(status);
    if (!status[STATUS_DP_IN_RESET] || status[STATUS_PLAYING]) begin
      fail($sformatf("STATUS 0x%04h in the first frame after the reset (clearing pass: DP_IN_RESET 1 expected)", status));
    end

    // the first block starts 128 samples after the clearing pass, so the counters still read zero
    expect_register(REG_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT after the datapath reset");
    expect_register(REG_BLOCK_CYCLES_MAX, 16'h0000, "BLOCK_CYCLES_MAX after the datapath reset");
    expect_register(REG_BLOCK_CYCLES, 16'h0000, "BLOCK_CYCLES after the datapath reset");
    write_shadow(REG_SCRATCH, 16'h3C5A ^ control);
    expect_register(REG_SCRATCH, 16'h3C5A ^ control, "SCRATCH written after the reset");
    do begin
      read_status(status);
    end while (status[STATUS_DP_IN_RESET]);
    if (status[STATUS_RX_IN_RESET]) begin
      fail($sformatf("STATUS 0x%04h after the clearing pass, RX_IN_RESET still set", status));
    end
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after the reset");
    if (with_pending) begin
      resolve_commit(shadow, $realtime, 0, 0, 1'b1);
    end
  endtask

  // lag of the output against the wanted signal, from the correlation peak
  function automatic int output_lag(int from_j, int to_j);
    real best;
    real sum_re;
    real sum_im;
    real size;
    int lag;
    best = -1.0;
    lag = -1;
    for (int l = 0; l < 48; l++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      for (int j = from_j; j < to_j; j++) begin
        sum_re += model.y_re[j] * wanted_re[align_adc + j - l] + model.y_im[j] * wanted_im[align_adc + j - l];
        sum_im += model.y_im[j] * wanted_re[align_adc + j - l] - model.y_re[j] * wanted_im[align_adc + j - l];
      end
      size = sum_re * sum_re + sum_im * sum_im;
      if (size > best) begin
        best = size;
        lag = l;
      end
    end
    return lag;
  endfunction

  // pin latency plus the lag that the delay ramp adds, measured on the data
  task automatic measure_latency(int expected_lag);
    int lag;
    real total;
    lag = output_lag(compared - ((compared > 1100) ? 1024 : compared - 64), compared - 1);
    if (lag != expected_lag) begin
      fail($sformatf("output lags the input by %0d samples, expected %0d", lag, expected_lag));
    end
    total = latency_high + real'(lag) * 2.0 * rx_period;
    $display("latency: %.1f ns at the pins plus %0d samples of delay ramp = %.1f ns", latency_high, lag, total);
    if (total > latency_worst) begin
      latency_worst = total;
    end
    if (total > LATENCY_LIMIT_NS) begin
      fail($sformatf("latency %.1f ns above %.0f ns", total, LATENCY_LIMIT_NS));
    end
  endtask

  function automatic int largest_output(int from_j);
    int largest;
    largest = 0;
    for (int j = from_j; j < compared; j++) begin
      if (model.y_re[j] > largest) largest = model.y_re[j];
      if (-model.y_re[j] > largest) largest = -model.y_re[j];
      if (model.y_im[j] > largest) largest = model.y_im[j];
      if (-model.y_im[j] > largest) largest = -model.y_im[j];
    end
    return largest;
  endfunction

  // residual of the output against the wanted signal, per block, relative to the signal
  function automatic real residual(int first_block, int blocks);
    real error;
    real power;
    int j;
    error = 0.0;
    power = 0.0;
    for (int n = first_block; n < first_block + blocks; n++) begin
      for (int i = 0; i < 128; i++) begin
        j = 128 * n + i;
        error += (model.y_re[j] - wanted_re[align_adc + j]) ** 2 + (model.y_im[j] - wanted_im[align_adc + j]) ** 2;
        power += wanted_re[align_adc + j] ** 2 + wanted_im[align_adc + j] ** 2;
      end
    end
    return error / power;
  endfunction

  // feedback through the bench channel, with the bulk delay that lines the reference up with it
  task automatic start_feedback(params_t set, output int onset_block);
    int loop;
    int index;
    params_t tuned;
    index = adc_i.size() - 1;
    loop = (index - align_adc) - (adc_dac_count[index] - 1 - align_dac);
    feedback_lag = (loop < HIST_LAG + 2) ? HIST_LAG + 2 - loop : 0;
    tuned = set;
    tuned.bulk_delay = loop + feedback_lag - HIST_LAG - 2;
    if (tuned.bulk_delay > BULK_MAX) begin
      fail($sformatf("loop of %0d samples needs BULK_DELAY %0d, above %0d", loop, tuned.bulk_delay, BULK_MAX));
    end
    $display("feedback: loop %0d samples, bench delay %0d, BULK_DELAY %0d", loop, feedback_lag, tuned.bulk_delay);
    commit(tuned);
    feedback_first = -1;
    feedback_on = 1'b1;
    wait_adc_samples(4);
    onset_block = (feedback_first + loop + feedback_lag - align_adc) / 128 + 1;
  endtask

  task automatic check_quiet_status(string when);
    logic [15:0] status;
    read_status(status);
    if (status[STATUS_DAC_UNDERFLOW] || status[STATUS_ADC_OVERFLOW] || !status[STATUS_PLAYING]) begin
      fail($sformatf("STATUS 0x%04h %s (PLAYING 1, no underflow or overflow expected)", status, when));
    end
  endtask

  // BLOCK_CYCLES against 128 sample periods in core cycles
  task automatic check_block_cycles(output int largest);
    logic [15:0] cycles;
    logic [15:0] cycles_max;
    real expected;
    expected = 128.0 * 2.0 * rx_period / core_period;
    spi_read(REG_BLOCK_CYCLES, cycles);
    spi_read(REG_BLOCK_CYCLES_MAX, cycles_max);
    $display("block cycles: BLOCK_CYCLES %0d, BLOCK_CYCLES_MAX %0d, 128 sample periods are %.2f core cycles", cycles,
             cycles_max, expected);
    if (real'(cycles) < expected - 1.5 || real'(cycles) > expected + 1.5) begin
      fail($sformatf("BLOCK_CYCLES %0d differs from the sample rate's %.2f", cycles, expected));
    end
    if (real'(cycles_max) < real'(cycles) || real'(cycles_max) > expected + 1.5) begin
      fail($sformatf("BLOCK_CYCLES_MAX %0d outside %0d..%.2f", cycles_max, cycles, expected + 1.5));
    end
    largest = cycles_max;
  endtask

  // Power-up takes two rst_n pulses. The reset synchronizers start at 0 in a two-state
  // simulator, so the first pulse lets them rise and the second gives every asynchronous reset
  // a falling edge. Opening with a low pulse keeps a four-state start off unknown state.
  //
  // spi_cs_n starts low and rises with the first pulse, because it clears the SPI frame logic
  // asynchronously and a two-state start gets no clearing edge otherwise.
  task automatic start_traffic();
    monitor_on = 1'b0;
    spi_cs_n = 1'b1;
    rst_n = 1'b0;
    #(4.0 * rx_period);
    rst_n = 1'b1;
    #(4.0 * rx_period);
    rst_n = 1'b0;
    shadow = default_params();
    active = default_params();
    #(8.0 * rx_period);
    monitor_on = 1'b1;
    zero_from = $realtime;
    zero_until = $realtime + 200.0;
    lenient_from = 0.0;
    lenient_until = $realtime + 200.0 + 20.0 * rx_period;
    #200.0;
    rst_n = 1'b1;
    begin_epoch(active);
  endtask

  task automatic finish_run();
    report_latency();
    $display("%0d DAC samples compared with the model, %0d SPI frames, %0d ADC samples clipped", compared_total,
             spi_frames, adc_clipped);
    if (compared_total == 0) begin
      fail("no DAC sample was compared");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ----------------------------------------------------------------------------
  // runs

  task automatic run_workload();
    int onset;
    int last;
    int largest;
    real early;
    real late;
    watchdog_ns = 900000.0;
    start_traffic();
    wait_aligned(0);
    start_feedback(default_params(), onset);
    wait_compared(128 * (onset + 44));
    last = compared / 128 - 1;
    early = residual(onset + 1, 6);
    late = residual(last - 5, 6);
    $display("cancellation: residual %.1f dB in blocks %0d..%0d after the feedback arrived, %.1f dB in blocks %0d..%0d",
             decibel(early), onset + 1, onset + 6, decibel(late), last - 5, last);
    if (!(late < early * 0.316)) begin
      fail($sformatf("feedback residual fell by only %.1f dB (5 dB expected)", decibel(early) - decibel(late)));
    end
    measure_latency(0);
    check_block_cycles(largest);
    check_quiet_status("after the workload");
    $display("FIGURE latency_ns %0d", int'($ceil(latency_worst)));
  endtask

  task automatic run_fast_rate();
    int onset;
    int largest;
    watchdog_ns = 500000.0;
    start_traffic();
    wait_aligned(0);
    start_feedback(default_params(), onset);
    wait_compared(128 * (onset + 12));
    check_block_cycles(largest);
    if (largest > BLOCK_CYCLES_LIMIT) begin
      fail($sformatf("BLOCK_CYCLES_MAX %0d above %0d", largest, BLOCK_CYCLES_LIMIT));
    end
    measure_latency(0);
    check_quiet_status("at 35.2 MHz");
    $display("FIGURE block_cycles %0d", largest);
  endtask

  task automatic run_bypass();
    params_t set;
    int worst;
    int error;
    int first_gain_block;
    watchdog_ns = 600000.0;
    start_traffic();
    set = default_params();
    set.bypass = 1'b1;
    commit(set);
    wait_aligned(0);
    feedback_on = 1'b1;
    wait_compared(128 * 12);

    // the plain transform path returns the input within rounding
    worst = 0;
    for (int j = 128 * last_applied; j < compared; j++) begin
      error = model.y_re[j] - adc_i[align_adc + j];
      if (error < 0) error = -error;
      if (error > worst) worst = error;
      error = model.y_im[j] - adc_q[align_adc + j];
      if (error < 0) error = -error;
      if (error > worst) worst = error;
    end
    // The rounding bias of the two transforms adds up to about 8 LSB at the end of the kept half.
    $display("bypass: from block %0d on the output differs from the input by at most %0d LSB", last_applied, worst);
    if (worst > 10) begin
      fail($sformatf("bypass output differs from the input by %0d LSB, more than 10", worst));
    end
    measure_latency(0);
    check_quiet_status("in bypass");

    // two blocks of full-scale noise drive the butterflies and twiddle products into saturation
    adc_full_scale = 1'b1;
    wait_adc_samples(256);
    adc_full_scale = 1'b0;
    wait_compared(adc_i.size() - align_adc + 256);
    $display("bypass: %0d ADC samples clipped, largest output rail %0d", adc_clipped, largest_output(128 * last_applied));

    // Outside bypass at the largest gain, a lone carrier in bin 20 with the noise and the feedback
    // off. The gain saturates the carrier's bin and nothing else, so the output is a clean carrier
    // at the largest amplitude that one bin can carry, and its reference power lifts P of bin 20
    // into the upper half of its 16-bit range. STEP1 = 0 keeps the carrier from being cancelled.
    set = default_params();
    set.gain0 = 1023;
    set.gain1 = 1023;
    set.step1 = 0;
    commit(set);
    first_gain_block = last_applied;
    feedback_on = 1'b0;
    lower_channel.level = 0.0;
    upper_channel.level = 0.0;
    carrier_amplitude = 110.0;
    wait_adc_samples(128 * 16);

    // Then STEP1 = 255 and two blocks of full-scale noise, which saturate the canceller output in
    // most bins, so the inverse transform takes rails at full scale. With the carrier gone, the
    // step of bin 20 is normalised by its large P while that decays.
    set.step1 = 255;
    commit(set);
    carrier_amplitude = 0.0;
    adc_full_scale = 1'b1;
    wait_adc_samples(256);
    adc_full_scale = 1'b0;
    lower_channel.level = 1.0;
    upper_channel.level = 1.0;
    wait_compared(128 * (last_applied + 8));
    $display("gain 1023: largest output rail %0d, largest smoothed power %0d", largest_output(128 * first_gain_block),
             model.power_peak);
    if (model.power_peak < 32768) begin
      fail($sformatf("the smoothed power reached only %0d, short of the upper half of its range", model.power_peak));
    end
  endtask

  task automatic run_max_delay();
    params_t set;
    watchdog_ns = 400000.0;
    start_traffic();
    set = default_params();
    set.delay0 = DELAY_LIMIT;
    set.delay1 = DELAY_LIMIT;
    commit(set);
    wait_aligned(0);
    feedback_on = 1'b1;
    wait_compared(128 * 12);
    measure_latency(DELAY_LIMIT);
    check_quiet_status("at DELAY 31");
    $display("FIGURE latency_ns %0d", int'($ceil(latency_worst)));
  endtask

  // A few registers change per commit, so a set taken by the wrong block shows in the output.
  // Over the sweep every bit of every field is committed as 0 and as 1 outside bypass.
  function automatic params_t sweep_set(params_t set, int step);
    case (step % 12)
      0: begin
        set.gain0 = 579;
        set.gain1 = 200;
      end
      1: begin
        set.delay0 = 31;
        set.delay1 = 26;
      end
      2: begin
        set.step0 = 255;
        set.step1 = 16;
      end
      3: begin
        set.first_bin1 = 4;
        set.last_bin1 = 160;
      end
      4: set.bulk_delay = 143;
      5: begin
        set.first_bin0 = 95;
        set.last_bin0 = 170;
        set.gain0 = 300;
      end
      6: set.bypass = 1'b1;
      7: begin
        set.bypass = 1'b0;
        set.first_bin0 = 64;
        set.last_bin0 = 85;
        set.bulk_delay = 112;
        set.delay0 = 3;
      end
      8: begin
        set.step0 = 64;
        set.step1 = 255;
        set.gain1 = 600;
      end
      9: begin
        set.first_bin0 = 160;
        set.last_bin0 = 250;
        set.first_bin1 = 251;
        set.last_bin1 = 255;
      end
      10: begin
        set.gain0 = 256;
        set.delay1 = 5;
        set.bulk_delay = 11;
      end
      default: begin
        set.delay1 = 0;
        set.gain1 = 256;
      end
    endcase
    return set;
  endfunction

  task automatic run_commit_sweep();
    real offsets[12] = '{-2500.0, -300.0, -120.0, -60.0, -20.0, 0.0, 20.0, 60.0, 120.0, 300.0, 2500.0, 5200.0};
    int onset;
    int block;
    params_t first;
    watchdog_ns = 1400000.0;
    start_traffic();
    wait_aligned(0);
    start_feedback(default_params(), onset);
    for (int step = 0; step < 12; step++) begin
      load_shadow(sweep_set(shadow, step));
      block = block_now() + 1;
      while (block_start_estimate(block) + offsets[step] - 3150.0 < $realtime + 10.0) begin
        block++;
      end
      commit_at(block_start_estimate(block) + offsets[step]);
    end

    // a second commit before the block start replaces the first
    first = sweep_set(shadow, 0);
    first.gain0 = 400;
    load_shadow(first);
    block = block_now() + 1;
    while (block_start_estimate(block) + 600.0 - 3150.0 < $realtime + 10.0) begin
      block++;
    end
    wait_until(block_start_estimate(block) + 600.0 - 3150.0);
    commit_open = 1'b1;
    spi_write(REG_COMMIT, 16'h0001);
    write_shadow(REG_GAIN0, 16'd128);
    wait_until(block_start_estimate(block) + 7400.0 - 3150.0);
    spi_write(REG_COMMIT, 16'h0001);
    resolve_commit(shadow, spi_last_edge, block + 1, block + 1, 1'b1);

    wait_compared(128 * (block + 6));
    check_quiet_status("after the commit sweep");
  endtask

  task automatic run_reset_rst_n();
    params_t set;
    logic [15:0] status;
    int onset;
    watchdog_ns = 500000.0;
    start_traffic();
    wait_aligned(0);
    set = default_params();
    set.gain0 = 300;
    set.delay0 = 4;
    set.delay1 = 4;
    start_feedback(set, onset);
    wait_compared(128 * (onset + 3));

    // whole-chip reset in mid-traffic; a frame while rst_n is low is ignored
    epoch_request[0] = $realtime;
    rst_n = 1'b0;
    zero_from = $realtime + RESET_LANE_PERIODS * rx_period;
    zero_until = 1.0e30;
    lenient_from = $realtime;
    lenient_until = 1.0e30;
    #(3.0 * rx_period);
    spi_write(REG_SCRATCH, 16'hDEAD);
    spi_write(REG_GAIN1, 16'd99);
    #(3.0 * rx_period);
    rst_n = 1'b1;
    zero_until = $realtime;
    lenient_until = $realtime + 20.0 * rx_period;
    shadow = default_params();
    active = default_params();
    begin_epoch(active);

    // a write in the first frame after the release
    #5.0;
    write_shadow(REG_STEP0, 16'd40);
    expect_register(REG_BLOCK_COUNT, 16'd0, "BLOCK_COUNT after rst_n");
    expect_register(REG_STEP0, 16'd40, "STEP0 written in the first frame after rst_n");
    read_status(status);
    if (status != 16'h0000) begin
      fail($sformatf("STATUS 0x%04h about 10 us after rst_n, expected 0x0000", status));
    end
    expect_register(REG_SCRATCH, 16'h0000, "SCRATCH after a write during rst_n");
    expect_register(REG_GAIN1, 16'd256, "GAIN1 after a write during rst_n");
    expect_register(REG_GAIN0, 16'd256, "GAIN0 after rst_n");
    expect_register(REG_APPLIED_BLOCK, 16'd0, "APPLIED_BLOCK after rst_n");
    wait_aligned(1);
    set = shadow;
    set.gain1 = 180;
    commit(set);
    wait_compared(128 * 8);
    check_quiet_status("after rst_n");
    measure_latency(0);
  endtask

  task automatic run_soft_reset(logic [15:0] control);
    params_t set;
    params_t pending;
    int onset;
    watchdog_ns = 500000.0;
    start_traffic();
    wait_aligned(0);
    set = default_params();
    set.gain0 = 300;
    set.step1 = 40;
    start_feedback(set, onset);
    wait_compared(128 * (onset + 3));

    // reset in mid-traffic, with a commit made while it is held
    pending = active;
    pending.gain1 = 200;
    pending.step0 = 48;
    soft_reset(control, 3000.0, pending, 1'b1);
    wait_aligned(1);
    wait_compared(128 * 8);
    check_quiet_status("after the reset");
    measure_latency(0);
  endtask

  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] later;
    logic [15:0] status;
    real pause_start;
    real pause_end;
    int zero_samples;
    logic [6:0] unmapped[12] = '{7'h09, 7'h0A, 7'h0F, 7'h12, 7'h1F, 7'h25, 7'h27, 7'h2D, 7'h2F, 7'h30, 7'h44, 7'h7F};
    params_t defaults;
    int block;
    int onset;
    watchdog_ns = 1200000.0;
    start_traffic();

    // first frame after rst_n, then the reset values
    #5.0;
    spi_write(REG_SCRATCH, 16'hA5C3);
    expect_register(REG_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT reset value");
    expect_register(REG_STATUS, 16'h0000, "STATUS after the clearing pass, before playback");
    expect_register(REG_BLOCK_CYCLES, 16'h0000, "BLOCK_CYCLES reset value");
    expect_register(REG_BLOCK_CYCLES_MAX, 16'h0000, "BLOCK_CYCLES_MAX reset value");

    // ADC overflow before playback: core_clk stops for 20 sample periods while samples arrive.
    // The core loses samples, so this epoch is not judged, and a datapath reset follows.
    judge_stop_epoch = 0;
    judge_stop_from = 0.0;
    core_hold = 40.0 * rx_period;
    #(44.0 * rx_period);
    read_status(status);
    if (status != 16'h0010) begin
      fail($sformatf("STATUS 0x%04h after core_clk stopped for 20 samples, expected 0x0010 (ADC_OVERFLOW)", status));
    end
    spi_write(REG_STATUS, 16'h0010);
    read_status(status);
    if (status[STATUS_ADC_OVERFLOW] || status[STATUS_DAC_UNDERFLOW]) begin
      fail($sformatf("STATUS 0x%04h after writing one to ADC_OVERFLOW", status));
    end
    expect_register(REG_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK reset value");
    expect_register(REG_SCRATCH, 16'hA5C3, "SCRATCH written in the first frame after rst_n");
    expect_register(REG_ID, 16'h4F43, "ID");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL reset value");
    expect_register(REG_COMMIT, 16'h0000, "COMMIT reads zero");
    defaults = default_params();
    for (int i = 0; i < 12; i++) begin
      expect_register(shadow_addresses[i], register_of(defaults, shadow_addresses[i]), "shadow reset value");
    end
    for (int i = 0; i < 12; i++) begin
      expect_register(unmapped[i], 16'h0000, "unmapped address");
    end

    // widths and limits of the shadow registers
    for (int i = 0; i < 12; i++) begin
      write_shadow(shadow_addresses[i], 16'hFFFF);
      expect_register(shadow_addresses[i], register_of(shadow, shadow_addresses[i]), "shadow register written with 0xFFFF");
    end
    write_shadow(REG_BULK_DELAY, 16'd144);
    expect_register(REG_BULK_DELAY, 16'd143, "BULK_DELAY written with 144");
    write_shadow(REG_BULK_DELAY, 16'd143);
    expect_register(REG_BULK_DELAY, 16'd143, "BULK_DELAY written with 143");
    write_shadow(REG_BULK_DELAY, 16'd100);
    expect_register(REG_BULK_DELAY, 16'd100, "BULK_DELAY written with 100");
    load_shadow(defaults);
    for (int i = 0; i < 12; i++) begin
      expect_register(shadow_addresses[i], register_of(defaults, shadow_addresses[i]), "shadow register rewritten");
    end

    // read-only and unused bits, unmapped writes
    spi_write(REG_SCRATCH, 16'h8001);
    expect_register(REG_SCRATCH, 16'h8001, "SCRATCH");
    spi_write(REG_ID, 16'h0000);
    expect_register(REG_ID, 16'h4F43, "ID after a write");
    spi_write(REG_APPLIED_BLOCK, 16'h0055);
    expect_register(REG_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after a write");
    spi_write(REG_CONTROL, 16'hFFFC);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after writing its unused bits");
    for (int i = 0; i < 12; i++) begin
      spi_write(unmapped[i], 16'hFFFF);
    end
    for (int i = 0; i < 12; i++) begin
      expect_register(unmapped[i], 16'h0000, "unmapped address after a write");
      expect_register(shadow_addresses[i], register_of(defaults, shadow_addresses[i]), "shadow register after unmapped writes");
    end
    expect_register(REG_SCRATCH, 16'h8001, "SCRATCH after unmapped writes");

    // frames cut short by spi_cs_n do nothing; the next frame works; bits after the 32nd are ignored
    spi_write(REG_SCRATCH, 16'h1111);
    spi_frame(1'b0, REG_SCRATCH, 16'h2222, 31, value);
    expect_register(REG_SCRATCH, 16'h1111, "SCRATCH after a 31-bit write frame");
    spi_frame(1'b0, REG_SCRATCH, 16'h2222, 12, value);
    spi_write(REG_SCRATCH, 16'h3333);
    expect_register(REG_SCRATCH, 16'h3333, "SCRATCH written right after a 12-bit frame");
    spi_frame(1'b0, REG_SCRATCH, 16'h4444, 40, value);
    expect_register(REG_SCRATCH, 16'h4444, "SCRATCH after a 40-bit write frame");
    spi_frame(1'b1, REG_ID, 16'h0000, 40, value);
    if (value !== 16'h4F43) begin
      fail($sformatf("40-bit read of ID returned 0x%04h", value));
    end
    spi_frame(1'b1, REG_ID, 16'h0000, 24, value);
    expect_register(REG_SCRATCH, 16'h4444, "SCRATCH after a cut read frame");

    // traffic, a commit, and the counters
    soft_reset(16'h0001, 1000.0, active, 1'b0);
    wait_aligned(1);
    start_feedback(default_params(), onset);
    read_status(status);
    if (status != 16'h0020) begin
      fail($sformatf("STATUS 0x%04h during playback, expected 0x0020 (PLAYING)", status));
    end
    block = block_now() + 1;
    while (block_start_estimate(block) + 300.0 - 3150.0 < $realtime + 10.0) begin
      block++;
    end
    wait_until(block_start_estimate(block) + 300.0 - 3150.0);
    spi_write(REG_BLOCK_CYCLES_MAX, 16'h0000);
    expect_register(REG_BLOCK_CYCLES_MAX, 16'h0000, "BLOCK_CYCLES_MAX read in the block after it was cleared");
    wait_until(block_start_estimate(block + 1) + 400.0);
    spi_read(REG_BLOCK_CYCLES_MAX, value);
    if (value < 918 || value > 922) begin
      fail($sformatf("BLOCK_CYCLES_MAX reads %0d one block after a clear, expected about 920", value));
    end
    spi_read(REG_BLOCK_COUNT, value);
    if (int'(value) < block + 1 || int'(value) > block + 3) begin
      fail($sformatf("BLOCK_COUNT reads %0d, expected %0d..%0d from the sample times", value, block + 2, block + 3));
    end
    spi_write(REG_BLOCK_COUNT, 16'h0000);
    spi_read(REG_BLOCK_COUNT, value);
    if (int'(value) < block + 1) begin
      fail($sformatf("BLOCK_COUNT reads %0d after a write, the write must be ignored", value));
    end

    // A read answers with the register as it stood at the eighth rising edge, so a frame held
    // for 18 us after that edge misses the two or more block starts that the next read sees.
    spi_stall_bits = 8;
    spi_stall_ns = 18000.0;
    spi_read(REG_BLOCK_COUNT, value);
    spi_read(REG_BLOCK_COUNT, later);
    if (int'(later) < int'(value) + 2) begin
      fail($sformatf("BLOCK_COUNT read %0d in a frame held 18 us after its eighth edge, then %0d in the next frame",
                     value, later));
    end

    // DAC underflow: 24 sample periods of broken frames, which make no sample
    wait_compared(compared + 512);
    judge_stop_epoch = 1;
    judge_stop_from = $realtime;
    pause_start = $realtime;
    adc_broken = 1'b1;
    #(48.0 * rx_period);
    adc_broken = 1'b0;
    pause_end = $realtime;
    #(8.0 * rx_period);
    read_status(status);
    if (!status[STATUS_DAC_UNDERFLOW] || status[STATUS_ADC_OVERFLOW]) begin
      fail($sformatf("STATUS 0x%04h after 24 broken ADC samples, DAC_UNDERFLOW expected", status));
    end

    // once the DAC FIFO has run dry, only zero samples leave
    zero_samples = 0;
    for (int i = dac_time.size() - 1; i >= 0 && dac_time[i] >= pause_start + 12.0 * rx_period; i--) begin
      if (dac_time[i] <= pause_end) begin
        if (!dac_is_zero(i)) begin
          fail($sformatf("DAC sample %0d at %.1f ns is (%0d, %0d) while the ADC frames were broken", i, dac_time[i],
                         dac_re[i], dac_im[i]));
        end
        zero_samples++;
      end
    end
    if (zero_samples < 16) begin
      fail($sformatf("only %0d DAC samples while the ADC frames were broken", zero_samples));
    end

    // sticky through a datapath reset, cleared by writing one
    soft_reset(16'h0001, 1000.0, active, 1'b0);
    wait_aligned(2);
    wait_compared(256);
    read_status(status);
    if (status != 16'h0028) begin
      fail($sformatf("STATUS 0x%04h after the reset, expected 0x0028 (PLAYING, DAC_UNDERFLOW kept)", status));
    end
    spi_write(REG_STATUS, 16'hFFF7);
    expect_register(REG_STATUS, 16'h0028, "STATUS after writing zero to DAC_UNDERFLOW");
    spi_write(REG_STATUS, 16'h0008);
    expect_register(REG_STATUS, 16'h0020, "STATUS after writing one to DAC_UNDERFLOW");
    wait_compared(compared + 256);
    expect_register(REG_STATUS, 16'h0020, "STATUS two blocks after the clear");
    check_test_mode();
  endtask

  // With test_mode at 1 and scan_en at 0, the test multiplexers put the rx_clk and spi_clk
  // registers on core_clk and the asynchronous resets are held off. The frame logic then shifts
  // on core_clk, and only spi_cs_n still gates MISO. The run ends here, because the rx side has
  // run on core_clk.
  task automatic check_test_mode();
    logic [31:0] word;
    logic [15:0] value;
    int rises;
    monitor_on = 1'b0;
    word = {1'b1, REG_ID, 8'h5A, 16'h0000};

    // a read of ID clocked by core_clk, spi_cs_n low
    @(negedge core_clk);
    test_mode = 1'b1;
    spi_cs_n = 1'b0;
    value = 16'h0000;
    for (int b = 0; b < 32; b++) begin
      spi_mosi = word[31 - b];
      @(posedge core_clk);
      if (b < 16 && spi_miso !== 1'b0) begin
        fail($sformatf("MISO is %b at bit %0d of a read in test mode, before the read data", spi_miso, b));
      end
      if (b >= 16) begin
        value[31 - b] = spi_miso;
      end
      @(negedge core_clk);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (value !== 16'h4F43) begin
      fail($sformatf("a read of ID on core_clk in test mode returned 0x%04h", value));
    end

    // dac_clk follows core_clk
    rises = dac_clk_rises;
    repeat (32) @(negedge core_clk);
    rises = dac_clk_rises - rises;
    if (rises < 31 || rises > 33) begin
      fail($sformatf("dac_clk rose %0d times in 32 core_clk periods in test mode", rises));
    end

    // the same read with spi_cs_n high: the frame logic runs, MISO stays 0
    test_mode = 1'b0;
    @(negedge core_clk);
    test_mode = 1'b1;
    for (int b = 0; b < 40; b++) begin
      spi_mosi = (b < 32) ? word[31 - b] : 1'b0;
      @(posedge core_clk);
      if (spi_miso !== 1'b0) begin
        fail($sformatf("MISO is %b at bit %0d of a read in test mode while spi_cs_n is high", spi_miso, b));
      end
      @(negedge core_clk);
    end
    test_mode = 1'b0;
    $display("test mode: ID read on core_clk, dac_clk rose %0d times in 32 core_clk periods, MISO 0 with spi_cs_n high",
             rises);
  endtask

  task automatic run_quiet_to_full();
    int onset;
    int quiet;
    int back;
    int last;
    longint peak;
    real settled;
    real recovered;
    int rail;
    watchdog_ns = 900000.0;
    start_traffic();
    wait_aligned(0);
    start_feedback(default_params(), onset);
    wait_compared(128 * (onset + 14));
    settled = residual(onset + 8, 6);

    // channel 1 off air, then back at full level
    upper_channel.level = 0.0;
    quiet = (adc_i.size() - align_adc) / 128 + 1;
    wait_compared(128 * (quiet + 10));
    upper_channel.level = 1.0;
    back = (adc_i.size() - align_adc) / 128 + 1;
    peak = 0;
    while (compared < 128 * (back + 16)) begin
      wait_compared(compared + 128);
      if (model.coef_peak() > peak) begin
        peak = model.coef_peak();
      end
    end
    last = compared / 128 - 1;
    recovered = residual(last - 5, 6);
    rail = 0;
    for (int j = 128 * back; j < compared; j++) begin
      if (model.y_re[j] >= 2047 || model.y_re[j] <= -2048 || model.y_im[j] >= 2047 || model.y_im[j] <= -2048) begin
        rail++;
      end
    end
    $display("quiet to full: residual %.1f dB before the quiet blocks %0d..%0d, %.1f dB in blocks %0d..%0d, coefficient peak %0d, %0d output samples at full scale",
             decibel(settled), quiet, back - 1, decibel(recovered), last - 5, last, peak, rail);
    if (peak >= 32767 || rail > 0 || recovered > settled * 2.0) begin
      fail("the coefficients did not stay bounded when channel 1 came back at full level");
    end
    check_quiet_status("after the quiet channel");
  endtask

  // core_clk stands still for four sample periods while the ADC goes on. The DAC FIFO runs dry and
  // sends zero samples, then the core takes the four waiting ADC samples at once and their outputs
  // refill the FIFO to five or six samples. No sample may be lost or repeated. The stall comes about
  // 800 cycles into a block, after T3 has written its last kept word, because the samples taken at
  // once move the playback reads that many sample periods ahead of the block schedule.
  task automatic check_core_stall();
    int block;
    int zeros;
    logic [15:0] status;
    block = block_now() + 1;
    wait_until(block_start_estimate(block) + 800.0 * core_period);
    zeros = inserted_zeros;
    underflow_from = $realtime;
    underflow_until = $realtime + 24.0 * rx_period;
    core_hold = 8.0 * rx_period;
    wait_compared(compared + 384);
    zeros = inserted_zeros - zeros;
    $display("core_clk stall: %0d zero samples sent while the DAC FIFO was empty", zeros);
    if (zeros < 1 || zeros > 5) begin
      fail($sformatf("%0d zero samples around a stall of four sample periods, 1 to 5 expected", zeros));
    end
    read_status(status);
    if (status != 16'h0028) begin
      fail($sformatf("STATUS 0x%04h after the core_clk stall, expected 0x0028 (PLAYING, DAC_UNDERFLOW)", status));
    end
    spi_write(REG_STATUS, 16'h0008);
    wait_compared(compared + 256);
    check_quiet_status("after the core_clk stall");
  endtask

  task automatic run_phase_sweep();
    real stretch[4] = '{0.0, 2.9, 5.1, 7.3};
    watchdog_ns = 900000.0;
    start_traffic();
    for (int phase = 0; phase < 4; phase++) begin
      if (phase > 0) begin
        epoch_request[phase - 1] = $realtime;
        rst_n = 1'b0;
        zero_from = $realtime + RESET_LANE_PERIODS * rx_period;
        zero_until = 1.0e30;
        lenient_from = $realtime;
        lenient_until = 1.0e30;
        rx_stretch = stretch[phase];
        #(6.0 * rx_period);
        rst_n = 1'b1;
        zero_until = $realtime;
        lenient_until = $realtime + 20.0 * rx_period;
        shadow = default_params();
        active = default_params();
        begin_epoch(active);
      end
      wait_aligned(phase);
      if (phase == 0) begin
        feedback_on = 1'b1;
      end
      wait_compared(128 * 5);
      check_quiet_status($sformatf("at phase %0d", phase));
      measure_latency(0);
    end
    check_core_stall();
  endtask

  initial begin
    #1.0;
    shadow = default_params();
    active = default_params();
    case (test_name)
      "workload": run_workload();
      "fast_rate": run_fast_rate();
      "bypass": run_bypass();
      "max_delay": run_max_delay();
      "commit_sweep": run_commit_sweep();
      "reset_rst_n": run_reset_rst_n();
      "reset_dp": run_soft_reset(16'h0001);
      "reset_rx": run_soft_reset(16'h0002);
      "spi": run_spi();
      "quiet_to_full": run_quiet_to_full();
      "phase_sweep": run_phase_sweep();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
