`timescale 1ns / 1ps

// Self-checking top-level testbench of maewo_ocr and maewo_ocr14, driven at the pins only
module maewo_ocr_tb;

  import ocr_model_pkg::*;
  import ocr_tb_pkg::*;
  import mbist_model_pkg::outcome_t;
  import mbist_model_pkg::test_state_t;
  import mbist_model_pkg::TEST_IDLE;
  import mbist_model_pkg::TEST_BUSY;
  import mbist_model_pkg::TEST_DONE;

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

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_DP_IN_RESET = 1;
  localparam int STATUS_RX_IN_RESET = 2;
  localparam int STATUS_DAC_UNDERFLOW = 3;
  localparam int STATUS_ADC_OVERFLOW = 4;
  localparam int STATUS_PLAYING = 5;
  localparam int STATUS_RX_SAT = 6;
  localparam logic [15:0] SATURATION_BITS = 16'h07C0;

  // Each level has its own ID. The engine's rail width W comes with the level's defines, and a
  // 12-bit sample has HEADROOM times more range in the engine's words than at W = 12.
`ifdef OCR_LEVEL_14
  localparam logic [15:0] LEVEL_ID = 16'h4F4E;
`else
  localparam logic [15:0] LEVEL_ID = 16'h4F43;
`endif
  localparam int HEADROOM = 1 << (W - 12);
  localparam int RAIL_MAX = (1 << (W - 1)) - 1;

  // limits
  localparam int BLOCK_CYCLES_LIMIT = 840;
  localparam int BLOCK_SPACING = 777;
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
  real hold_start[$];
  real hold_length[$];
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
    if (test_name == "fast_rate" || test_name == "high_block_number") begin
      rx_period = 28.409;
    end
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_hold > 0.0 && !core_clk) begin
          hold_start.push_back($realtime);
          hold_length.push_back(core_hold);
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

  // carrier on a bin centre, with its phase counted from ADC sample carrier_origin, sent in one
  // sample of every carrier_every
  real carrier_amplitude = 0.0;
  int carrier_bin = 20;
  real carrier_phase = PI / 4.0;
  int carrier_origin = 0;
  int carrier_every = 1;
  int carrier_offset = 0;

  // a pattern of period 16 samples, counted from ADC sample pattern_origin
  bit pattern_on = 1'b0;
  int pattern_origin = 0;
  int pattern_re[16];
  int pattern_im[16];

  // single samples added to the input, by ADC sample index
  int pulse_index[$];
  int pulse_re[$];
  int pulse_im[$];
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

  // ADC gaps, made by adc_frame low or by rx_clk stopped. A gap that has passed between the ADC
  // pin of x[j] and the DAC pin of y[j] is taken off the pin latency, so that the latency in
  // samples is judged. gap_end is the earliest DAC edge that a gap can have delayed.
  int frame_low_slots = 0;
  real clock_stop_until = -1.0;
  int gap_epoch[$];
  real gap_time[$];
  real gap_length[$];
  real gap_end[$];
  bit gap_clock_stop[$];
  int gap_first_after[$];

  // echo of the DAC output at the ADC pins, echo_lag samples after the DAC pins, on white noise
  bit echo_on = 1'b0;
  int echo_lag = 40;
  real echo_tap_re[3] = '{0.5, 0.2, -0.05};
  real echo_tap_im[3] = '{0.1, -0.15, 0.05};
  real echo_re[$];
  real echo_im[$];
  real white_rms = 0.0;

  int dac_re[$];
  int dac_im[$];
  real dac_time[$];

  // rx_clk rising edges so far, and their count at each ADC sample and at each DAC sample, which
  // gives the pin latency in samples whatever the rate did in between
  int rx_rises = 0;
  int adc_rise[$];
  int dac_rise[$];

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
    if (white_rms > 0.0) begin
      re += white_rms * gaussian();
      im += white_rms * gaussian();
    end
    if (carrier_amplitude > 0.0 && (adc_i.size() - carrier_origin) % carrier_every == carrier_offset) begin
      re += carrier_amplitude * $cos(2.0 * PI * real'((carrier_bin * (adc_i.size() - carrier_origin)) % 256) / 256.0
                                     + carrier_phase);
      im += carrier_amplitude * $sin(2.0 * PI * real'((carrier_bin * (adc_i.size() - carrier_origin)) % 256) / 256.0
                                     + carrier_phase);
    end
    if (pattern_on) begin
      re += real'(pattern_re[(adc_i.size() - pattern_origin) % 16]);
      im += real'(pattern_im[(adc_i.size() - pattern_origin) % 16]);
    end
    foreach (pulse_index[i]) begin
      if (pulse_index[i] == adc_i.size()) begin
        re += real'(pulse_re[i]);
        im += real'(pulse_im[i]);
      end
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
    part_re = 0.0;
    part_im = 0.0;
    tap = dac_re.size() - 1 - echo_lag;
    if (echo_on && tap >= 2) begin
      for (int k = 0; k < 3; k++) begin
        part_re += echo_tap_re[k] * dac_re[tap - k] - echo_tap_im[k] * dac_im[tap - k];
        part_im += echo_tap_re[k] * dac_im[tap - k] + echo_tap_im[k] * dac_re[tap - k];
      end
    end
    echo_re.push_back(part_re);
    echo_im.push_back(part_im);
    re += part_re;
    im += part_im;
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
    adc_rise.push_back(rx_rises);
    adc_dac_count.push_back(dac_re.size());
    ->adc_event;
  endfunction

  // I cycle then Q cycle; rising edge carries bits 11..6, falling edge bits 5..0
  always @(posedge rx_clk) begin
    rx_rises++;
    adc_cycle_i = !adc_cycle_i;
    if (adc_cycle_i) begin
      adc_sending = !adc_broken && frame_low_slots == 0;
      slot_frames = adc_broken ? broken_frames[broken_slot % 4] : {4{adc_sending}} & 4'b1100;
      broken_slot++;
      if (frame_low_slots > 0) begin
        frame_low_slots--;
      end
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
  int high_rise = 0;
  bit have_high = 1'b0;
  bit got_i = 1'b0;
  bit frame_synced = 1'b0;
  int held_i = 0;
  real held_i_time = 0.0;
  int held_i_rise = 0;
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
      held_i_rise = high_rise;
      frame_synced = 1'b1;
    end else if (got_i) begin
      dac_re.push_back(held_i);
      dac_im.push_back(value);
      dac_time.push_back(held_i_time);
      dac_rise.push_back(held_i_rise);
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
    high_rise = rx_rises;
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

  // dac_clk must run and be known whenever the monitor is on and rx_clk runs
  initial begin
    forever begin
      #(4.0 * rx_period);
      if (monitor_on && $realtime > clock_stop_until
          && ($isunknown(dac_clk) || $realtime - dac_edge_time > 4.0 * rx_period)) begin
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
  real spi_address_edge = 0.0;

  // W1C writes of the saturation bits, at their 32nd rising edge
  real clear_edge[$];
  logic [SAT_FLAGS-1:0] clear_flags[$];

  // Reads and writes are judged against the register map by one process, so that the checks
  // stand once in the bench rather than in every frame.
  typedef struct {
    bit read;
    logic [6:0] address;
    logic [15:0] value;
    real edge_time;
    int core_edges;
    bit clear_of_edge;
  } access_note_t;

  // Rising core_clk edges so far, for the frames whose crossing is counted in cycles. An SPI edge
  // that falls within CLEAR_OF_EDGE_NS after a core_clk edge may meet it in the synchronizer.
  localparam real CLEAR_OF_EDGE_NS = 0.05;
  int core_edges = 0;
  real core_edge_time = 0.0;
  int address_core_edges = 0;
  bit address_clear_of_edge = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
    core_edge_time = $realtime;
  end

  access_note_t access_notes[$];
  event access_noted;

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
      if (b == 7) begin
        spi_address_edge = $realtime;
        address_core_edges = core_edges;
        address_clear_of_edge = $realtime - core_edge_time > CLEAR_OF_EDGE_NS;
      end
      if (b == 31) begin
        spi_last_edge = $realtime;
        if (!read && rst_n) begin
          access_notes.push_back('{read: 1'b0, address: address, value: write_data, edge_time: $realtime,
                                   core_edges: core_edges, clear_of_edge: $realtime - core_edge_time > CLEAR_OF_EDGE_NS});
          ->access_noted;
        end
        if (!read && address == REG_STATUS && rst_n && (write_data & SATURATION_BITS) != 16'd0) begin
          clear_edge.push_back($realtime);
          clear_flags.push_back(write_data[STATUS_RX_SAT +: SAT_FLAGS]);
        end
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
    access_notes.push_back('{read: 1'b1, address: address, value: value, edge_time: spi_address_edge,
                             core_edges: address_core_edges, clear_of_edge: address_clear_of_edge});
    ->access_noted;
  endtask

  task automatic expect_register(logic [6:0] address, logic [15:0] value, string what);
    logic [15:0] got;
    spi_read(address, got);
    if (address == REG_STATUS) begin
      note_status_read(got, what);
      got &= ~SATURATION_BITS;
    end
    if (got !== value) begin
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, got, value));
    end
  endtask

  // ----------------------------------------------------------------------------
  // parameter sets as the host keeps them

  params_t shadow;
  params_t active;

  task automatic write_shadow(logic [6:0] address, logic [15:0] value);
    spi_write(address, value);
    shadow = with_register(shadow, address, value);
  endtask

  // write every shadow register that differs from the wanted set
  task automatic load_shadow(params_t set);
    for (int i = 0; i < 12; i++) begin
      if (register_of(set, SHADOW_REGISTERS[i]) != register_of(shadow, SHADOW_REGISTERS[i])) begin
        write_shadow(SHADOW_REGISTERS[i], register_of(set, SHADOW_REGISTERS[i]));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // epochs: one per reset, each with its own sample and block numbering

  real epoch_release[$];
  real epoch_request[$];
  int epoch_adc_first[$];
  params_t epoch_initial[$];
  bit epoch_by_rst_n[$];
  ocr_model epoch_model[$];
  int epoch_align[$];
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

  // While rx_clk changes its rate, the pin latency in ns changes with it, so it is measured again
  // from the end of this window on.
  real rate_change_from = 1.0e30;
  real rate_change_until = -1.0;

  // Pin latency in samples, over every sample judged since the last restart of the count, and over
  // the samples of one rate, those whose ADC sample came after step_from
  real samples_low = 1.0e30;
  real samples_high = -1.0;
  real step_from = 0.0;
  int step_count = 0;
  real step_low = 1.0e30;
  real step_high = -1.0;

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
  real epoch_latency[$];
  event aligned_event;

  function automatic void begin_epoch(params_t initial_set);
    epoch_release.push_back($realtime);
    epoch_request.push_back(1.0e30);
    epoch_adc_first.push_back(adc_i.size());
    epoch_initial.push_back(initial_set);
    epoch_by_rst_n.push_back(1'b1);
    epoch_model.push_back(null);
    epoch_align.push_back(-1);
    epoch_latency.push_back(-1.0);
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
        epoch_model[current] = model;
        epoch_align[current] = align_adc;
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

        // eight samples from the first that differs
        first_output = 0;
        while (first_output < 248 && dac_re[best_dac + first_output] == candidate.y_re[first_output]
               && dac_im[best_dac + first_output] == candidate.y_im[first_output]) begin
          first_output++;
        end
        for (int j = first_output; j < first_output + 8; j++) begin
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

  function automatic real gap_delay(real adc_pin, real dac_pin);
    real delay;
    delay = 0.0;
    foreach (gap_time[i]) begin
      if (gap_time[i] > adc_pin && dac_pin >= gap_end[i]) begin
        delay += gap_length[i];
      end
    end
    return delay;
  endfunction

  function automatic void restart_sample_latency(real from_time);
    samples_low = 1.0e30;
    samples_high = -1.0;
    begin_rate_step(from_time);
  endfunction

  function automatic void begin_rate_step(real from_time);
    step_from = from_time;
    step_count = 0;
    step_low = 1.0e30;
    step_high = -1.0;
  endfunction

  function automatic void note_sample_latency(real samples, real adc_pin);
    if (samples < samples_low) samples_low = samples;
    if (samples > samples_high) samples_high = samples;
    if (adc_pin >= step_from) begin
      if (samples < step_low) step_low = samples;
      if (samples > step_high) step_high = samples;
      step_count++;
    end
  endfunction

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
        restart_sample_latency(0.0);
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
        if (failed) begin
          break;
        end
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
      if (in_window(t, rate_change_from, rate_change_until)) begin
        latency_low = 1.0e30;
        latency_high = -1.0;
      end else if (t < epoch_request[current]) begin
        latency = t - adc_time[align_adc + j] - gap_delay(adc_time[align_adc + j], t);
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
        epoch_latency[current] = latency_high;
        if (latency_high - latency_low > 0.01) begin
          fail($sformatf("pin latency changed from %.3f to %.3f ns at y[%0d]", latency_low, latency_high, j));
        end
      end
      if (t < epoch_request[current]) begin
        note_sample_latency(real'(dac_rise[position] - adc_rise[align_adc + j]) / 2.0, adc_time[align_adc + j]);
      end
      compared++;
      compared_total++;
      position++;
    end
  endtask

  initial begin
    fork
      judge_output();
      forever begin
        #(5000.0);
        check_status_reads(1'b0);
      end
    join_none
  end

  // ----------------------------------------------------------------------------
  // saturation bits of STATUS against the model

  // Cycles of a block in which a clamp can set its bit, for T1(n), T2(n), T3(n-1), the canceller of
  // block n and the kept half of T3(n-1), in the order of the model's SAT_* flags (Maewo-OCR
  // interface, section Saturation bits). The model runs T3 with the block whose spectrum it
  // inverts, so those two windows count from the start of the next block.
  int set_first[SAT_FLAGS] = '{137, 649, 393, 797, 537};
  int set_last[SAT_FLAGS] = '{534, 1046, 790, 1056, 791};
  string flag_names[SAT_FLAGS] = '{"RX_SAT", "REF_SAT", "INV_SAT", "CANCEL_SAT", "OUT_SAT"};

  // A block starts about 8.7 core cycles after the 1.5 rx_clk periods that its last ADC sample
  // takes to be captured, give or take the phase of the crossing. The windows allow START_MARGIN
  // cycles either side.
  localparam real START_CYCLES = 8.7;
  localparam int START_MARGIN = 4;

  typedef struct {
    real address_edge;
    logic [15:0] value;
    string what;
    logic [SAT_FLAGS-1:0] settle_set;
    logic [SAT_FLAGS-1:0] settle_clear;
  } status_read_t;

  status_read_t status_reads[$];
  int status_judged = 0;
  int settled_bits = 0;
  logic [SAT_FLAGS-1:0] seen_set = '0;

  // bits that every STATUS read must find settled to 1 or to 0, for reads inside helper tasks,
  // and bits that soft_reset clears while the reset holds
  logic [SAT_FLAGS-1:0] status_settle_set = '0;
  logic [SAT_FLAGS-1:0] status_settle_clear = '0;
  logic [SAT_FLAGS-1:0] hold_clear = '0;

  function automatic void note_status_read(logic [15:0] value, string what, logic [SAT_FLAGS-1:0] settle_set = '0,
                                           logic [SAT_FLAGS-1:0] settle_clear = '0);
    status_read_t entry;
    if (!rst_n) begin
      return;
    end
    entry.address_edge = spi_address_edge;
    entry.value = value;
    entry.what = what;
    entry.settle_set = settle_set | status_settle_set;
    entry.settle_clear = settle_clear | status_settle_clear;
    status_reads.push_back(entry);
    seen_set |= value[STATUS_RX_SAT +: SAT_FLAGS];
  endfunction

  function automatic real epoch_block_start(int epoch, int block);
    int index;
    index = epoch_align[epoch] + 128 * block + 127;
    if (index < adc_time.size()) begin
      return adc_time[index] + 1.5 * rx_period + START_CYCLES * core_period;
    end
    return adc_time[adc_time.size() - 1] + real'(index - adc_time.size() + 1) * 2.0 * rx_period + 1.5 * rx_period
           + START_CYCLES * core_period;
  endfunction

  // a window that spans a core_clk hold ends that much later
  function automatic real after_holds(real from_time, real to_time);
    real result;
    result = to_time;
    for (int i = 0; i < hold_start.size(); i++) begin
      if (hold_start[i] >= from_time && hold_start[i] <= result) begin
        result += hold_length[i];
      end
    end
    return result;
  endfunction

  function automatic bit advance_model(int epoch, int block);
    ocr_model epoch_run;
    int index;
    epoch_run = epoch_model[epoch];
    while (epoch_run.next_block <= block) begin
      while (!epoch_run.block_ready()) begin
        index = epoch_align[epoch] + epoch_run.x_re.size();
        if (index >= adc_i.size()) begin
          return 1'b0;
        end
        epoch_run.push_x(adc_i[index], adc_q[index]);
      end
      epoch_run.run_block();
    end
    return 1'b1;
  endfunction

  // Clamp windows of every epoch from the latest rst_n up to the horizon, with the flags that the
  // model gives each. A window that reaches into the fence of a soft reset may be dropped there,
  // so it is optional, and an epoch without a model may have set any bit. Returns 0 while a model
  // that the read needs is not ready.
  function automatic bit collect_windows(real horizon, bit final_pass, ref real starts[$], ref real ends[$],
                                         ref logic [SAT_FLAGS-1:0] flags[$], ref bit optional[$], output int first_epoch);
    int last_epoch;
    real fence_early;
    real fence_late;
    real limit;
    real block_begin;
    real base;
    real from_time;
    real to_time;
    logic [SAT_FLAGS-1:0] block_flags;
    first_epoch = 0;
    last_epoch = -1;
    for (int i = 0; i < epoch_release.size(); i++) begin
      if (epoch_release[i] <= horizon) begin
        last_epoch = i;
        if (epoch_by_rst_n[i]) begin
          first_epoch = i;
        end
      end
    end
    for (int i = first_epoch; i <= last_epoch; i++) begin
      fence_early = 1.0e30;
      fence_late = 1.0e30;
      if (epoch_request[i] < horizon) begin
        fence_early = epoch_request[i] + 1.5 * core_period;
        fence_late = epoch_request[i] + 5.0 * core_period;
      end
      limit = (horizon < fence_late) ? horizon : fence_late;
      if (epoch_model[i] == null) begin
        if (!final_pass && i >= current) begin
          return 1'b0;
        end
        starts.push_back(epoch_release[i]);
        ends.push_back(fence_late);
        flags.push_back('1);
        optional.push_back(1'b1);
        continue;
      end
      for (int n = 0; ; n++) begin
        block_begin = epoch_block_start(i, n);
        if (block_begin + real'(set_first[SAT_RX] - START_MARGIN) * core_period > limit) begin
          break;
        end
        if (epoch_model[i].next_block <= n) begin
          if (!final_pass && commit_open) begin
            return 1'b0;
          end
          if (!advance_model(i, n)) begin
            if (!final_pass) begin
              return 1'b0;
            end
            break;
          end
        end
        block_flags = epoch_model[i].block_clamps[n];
        for (int f = 0; f < SAT_FLAGS; f++) begin
          if (!block_flags[f]) begin
            continue;
          end
          base = (f == SAT_INV || f == SAT_OUT) ? epoch_block_start(i, n + 1) : block_begin;
          from_time = base + real'(set_first[f] - START_MARGIN) * core_period;
          to_time = after_holds(base, base + real'(set_last[f] + START_MARGIN) * core_period);
          if (from_time > fence_late) begin
            continue;
          end
          starts.push_back(from_time);
          ends.push_back((to_time < fence_late) ? to_time : fence_late);
          flags.push_back(SAT_FLAGS'(1) << f);
          optional.push_back(to_time > fence_early);
        end
      end
    end
    return 1'b1;
  endfunction

  // Host clears of a flag since the latest rst_n: one that surely takes effect after after_time
  // and by by_time, or one that may. A write takes effect two to three core cycles after its 32nd
  // rising edge, and both bounds get a cycle more.
  function automatic bit surely_cleared(int flag, real since, real after_time, real by_time);
    for (int k = 0; k < clear_edge.size(); k++) begin
      if (clear_flags[k][flag] && clear_edge[k] >= since && clear_edge[k] + 1.5 * core_period > after_time
          && clear_edge[k] + 5.0 * core_period <= by_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit maybe_cleared(int flag, real since, real after_time, real by_time);
    for (int k = 0; k < clear_edge.size(); k++) begin
      if (clear_flags[k][flag] && clear_edge[k] >= since && clear_edge[k] + 5.0 * core_period > after_time
          && clear_edge[k] + 1.5 * core_period <= by_time) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A bit may read 1 if some clamp can reach it before the snapshot with no clear surely after
  // it, and may read 0 if every clamp that must have reached it can be followed by a clear. The
  // snapshot shows the register file one to two core cycles after the eighth rising edge, with a
  // cycle more either side.
  function automatic bit judge_status_read(status_read_t entry, bit final_pass);
    real starts[$];
    real ends[$];
    logic [SAT_FLAGS-1:0] flags[$];
    bit optional[$];
    int first_epoch;
    real since;
    real moments[2];
    real latest;
    bit may_set;
    bit may_clear;
    bit all_cleared;
    bit got;
    string allowed;
    moments[0] = entry.address_edge + 0.5 * core_period;
    moments[1] = entry.address_edge + 5.0 * core_period;
    if (!collect_windows(moments[1], final_pass, starts, ends, flags, optional, first_epoch)) begin
      return 1'b0;
    end
    since = epoch_release[first_epoch];
    for (int f = 0; f < SAT_FLAGS; f++) begin
      may_set = 1'b0;
      may_clear = 1'b0;
      foreach (moments[m]) begin
        all_cleared = 1'b1;
        for (int w = 0; w < starts.size(); w++) begin
          if (!flags[w][f] || starts[w] > moments[m]) begin
            continue;
          end
          latest = (ends[w] < moments[m]) ? ends[w] : moments[m];
          if (!surely_cleared(f, since, latest, moments[m])) begin
            may_set = 1'b1;
          end
          if (!optional[w] && ends[w] <= moments[m] && !maybe_cleared(f, since, starts[w], moments[m])) begin
            all_cleared = 1'b0;
          end
        end
        if (all_cleared) begin
          may_clear = 1'b1;
        end
      end
      if (may_set != may_clear) begin
        settled_bits++;
      end

      got = entry.value[STATUS_RX_SAT + f];
      if ((got && !may_set) || (!got && !may_clear) || (entry.settle_set[f] && (may_clear || !may_set))
          || (entry.settle_clear[f] && (may_set || !may_clear))) begin
        for (int w = 0; w < starts.size(); w++) begin
          if (flags[w][f] && starts[w] < moments[1] + 20000.0 && ends[w] > moments[0] - 20000.0) begin
            $display("  %s clamp window %.1f..%.1f ns%s", flag_names[f], starts[w], ends[w], optional[w] ? ", optional" : "");
          end
        end
        for (int k = 0; k < clear_edge.size(); k++) begin
          if (clear_flags[k][f] && clear_edge[k] < moments[1] && clear_edge[k] > moments[0] - 20000.0) begin
            $display("  %s cleared by the write at %.1f ns", flag_names[f], clear_edge[k]);
          end
        end
        allowed = (may_set && may_clear) ? "0 or 1" : (may_set ? "1" : "0");
        if (entry.settle_set[f] || entry.settle_clear[f]) begin
          fail($sformatf("STATUS 0x%04h read at %.1f ns (%s): %s reads %0d, the model gives %s where %0d is expected",
                         entry.value, entry.address_edge, entry.what, flag_names[f], got, allowed, entry.settle_set[f]));
        end else begin
          fail($sformatf("STATUS 0x%04h read at %.1f ns (%s): %s reads %0d, the model gives %s", entry.value,
                         entry.address_edge, entry.what, flag_names[f], got, allowed));
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic check_status_reads(bit final_pass);
    while (status_judged < status_reads.size()) begin
      if (!judge_status_read(status_reads[status_judged], final_pass)) begin
        return;
      end
      status_judged++;
    end
  endtask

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

  // The saturation bits are judged against the model once it has run the blocks before the read,
  // so the callers see the other bits only.
  task automatic read_status(output logic [15:0] status);
    spi_read(REG_STATUS, status);
    note_status_read(status, "STATUS read");
    status &= ~SATURATION_BITS;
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

  // the lanes are off from FENCE_BOUND_NS after a reset request until its release
  function automatic void request_reset(real edge_time);
    epoch_request[epoch_request.size() - 1] = edge_time;
    zero_from = edge_time + FENCE_BOUND_NS;
    zero_until = 1.0e30;
    lenient_from = edge_time;
    lenient_until = 1.0e30;
  endfunction

  // A new epoch from the end of the hold state. The release can lie up to a microsecond ahead, as
  // at the end of a self-test, so the first ADC sample of the epoch is the first sent from then on.
  function automatic void release_reset(real release_time);
    int first;
    zero_until = release_time;
    lenient_until = release_time + 20.0 * rx_period;
    first = adc_i.size();
    while (first > 0 && adc_time[first - 1] >= release_time) begin
      first--;
    end
    epoch_release.push_back(release_time);
    epoch_request.push_back(1.0e30);
    epoch_adc_first.push_back(first);
    epoch_initial.push_back(active);
    epoch_by_rst_n.push_back(1'b0);
    epoch_model.push_back(null);
    epoch_align.push_back(-1);
    epoch_latency.push_back(-1.0);
  endfunction

  // After the release the counters read zero until block 0 starts, 128 samples after the
  // clearing pass, and the sequence ends when DP_IN_RESET falls.
  task automatic check_restart(logic [15:0] scratch, bit with_pending);
    logic [15:0] status;
    expect_register(REG_BLOCK_COUNT, 16'h0000, "BLOCK_COUNT after the datapath reset");
    expect_register(REG_BLOCK_CYCLES_MAX, 16'h0000, "BLOCK_CYCLES_MAX after the datapath reset");
    expect_register(REG_BLOCK_CYCLES, 16'h0000, "BLOCK_CYCLES after the datapath reset");
    spi_write(REG_SCRATCH, scratch);
    expect_register(REG_SCRATCH, scratch, "SCRATCH written after the reset");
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

  // soft reset through CONTROL, held for hold_ns
  task automatic soft_reset(logic [15:0] control, real hold_ns, params_t pending, bit with_pending);
    logic [15:0] status;
    spi_write(REG_CONTROL, control);
    request_reset(spi_last_edge);

    // inside the reset
    read_status(status);
    if (!status[STATUS_DP_IN_RESET] || status[STATUS_RX_IN_RESET] != control[1] || status[STATUS_PLAYING]) begin
      fail($sformatf("STATUS 0x%04h during the reset by CONTROL 0x%04h (DP_IN_RESET 1, RX_IN_RESET %0d, PLAYING 0 expected)",
                     status, control, control[1]));
    end
    expect_register(REG_CONTROL, control, "CONTROL during the reset");
    if (hold_clear != '0) begin
      spi_write(REG_STATUS, 16'(hold_clear) << STATUS_RX_SAT);
      status_settle_set &= ~hold_clear;
      status_settle_clear |= hold_clear;
    end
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
    release_reset(spi_last_edge);
    read_status(status);
    if (!status[STATUS_DP_IN_RESET] || status[STATUS_PLAYING]) begin
      fail($sformatf("STATUS 0x%04h in the first frame after the reset (clearing pass: DP_IN_RESET 1 expected)", status));
    end
    check_restart(16'h3C5A ^ control, with_pending);
  endtask

  // ----------------------------------------------------------------------------
  // memory self-test

  // The register file performs a write, and takes a read's snapshot, at the core_clk edge that
  // ends its strobe cycle, 3 to 4 cycles after the 32nd and the 8th rising spi_clk edge
  // (Maewo-OCR interface, section SPI). The bench allows half a cycle more either side. A snapshot
  // holds the register as it stood before that edge.
  localparam real ACCESS_EARLY = 2.5;
  localparam real ACCESS_LATE = 4.5;

  // the 8th rising edge comes this long after a frame starts
  localparam real ADDRESS_EDGE_NS = 750.0;

  // The test spans 51,208 cycles, over which the half period's rounding to the time precision
  // adds up to tens of nanoseconds, so its windows use the period measured at the start.
  real core_cycle = 0.0;

  initial begin
    real first_edge;
    @(posedge core_clk);
    first_edge = $realtime;
    repeat (64) @(posedge core_clk);
    core_cycle = ($realtime - first_edge) / 64.0;
  end

  // Reads and writes cross into core_clk the same way (Maewo-OCR interface, section SPI), so a
  // read whose 8th edge follows N more core_clk edges than the 32nd edge of a START takes its
  // snapshot exactly N cycles after the START took effect. Under a held reset the test starts
  // there, and such a read sees DONE exactly when N is DONE_EDGES or more.
  localparam int DONE_EDGES = mbist_model_pkg::DONE_CYCLE + 2;

  outcome_t test_outcome;
  bit test_started = 1'b0;
  bit start_in_hold = 1'b0;
  bit test_counted = 1'b0;
  int test_start_edges = 0;
  real test_start_edge = 0.0;
  real done_early = 1.0e30;
  real done_late = 1.0e30;
  real test_release = 1.0e30;
  int ignored_starts = 0;
  int self_test_reads = 0;

  // When the sequence already holds, hold cycle 0 starts at the edge that performs the START
  // write. From the idle state the fence comes first: the lanes are off at most FENCE_BOUND_NS
  // after the 32nd edge, and the rx side's report of it crosses a synchronizer of two to three
  // cycles. DONE is set at the edge that ends cycle DONE_CYCLE of the test, and the hold state
  // ends HOLD_CYCLES after it starts when CONTROL reads 0 (Maewo-OCR specification, section
  // Memory self-test).
  function automatic void note_start(access_note_t note);
    real edge_time;
    real first_early;
    real first_late;
    edge_time = note.edge_time;
    if (test_started && edge_time < done_late) begin
      if (edge_time + ACCESS_LATE * core_cycle >= done_early) begin
        fail($sformatf("the START at %.1f ns meets the end of the running test", edge_time));
      end
      ignored_starts++;
      return;
    end
    test_started = 1'b1;
    test_start_edge = edge_time;
    test_start_edges = note.core_edges;
    test_counted = start_in_hold && note.clear_of_edge;
    if (start_in_hold) begin
      first_early = edge_time + ACCESS_EARLY * core_cycle;
      first_late = edge_time + ACCESS_LATE * core_cycle;
    end else begin
      first_early = edge_time + (ACCESS_EARLY + 2.0) * core_cycle;
      first_late = edge_time + FENCE_BOUND_NS + 4.0 * core_cycle;
    end
    done_early = first_early + real'(mbist_model_pkg::DONE_CYCLE + 1) * core_cycle;
    done_late = first_late + real'(mbist_model_pkg::DONE_CYCLE + 1) * core_cycle;
    test_release = first_early + real'(mbist_model_pkg::HOLD_CYCLES) * core_cycle;
  endfunction

  // A read whose snapshot edge may fall on either side of the DONE edge may see the test running
  // or done. A read counted in core_clk edges from a START under a held reset has one answer.
  function automatic void judge_self_test_read(access_note_t note);
    logic [6:0] address;
    logic [15:0] value;
    real address_edge;
    int offset;
    int edges;
    real snapshot_first;
    real snapshot_last;
    bit allowed;
    string state;
    address = note.address;
    value = note.value;
    address_edge = note.edge_time;
    offset = int'(address - REG_MBIST_CONTROL);
    snapshot_first = address_edge + ACCESS_EARLY * core_cycle;
    snapshot_last = address_edge + ACCESS_LATE * core_cycle;
    allowed = 1'b0;
    if (!test_started) begin
      allowed = mbist_model_pkg::register_allowed(test_outcome, TEST_IDLE, offset, value);
      state = "no test since rst_n";
    end else if (test_counted && note.clear_of_edge) begin
      edges = note.core_edges - test_start_edges;
      allowed = mbist_model_pkg::register_allowed(test_outcome, (edges >= DONE_EDGES) ? TEST_DONE : TEST_BUSY, offset,
                                                  value);
      state = $sformatf("%0d core_clk edges after the START at %.1f ns, DONE from %0d on", edges, test_start_edge,
                        DONE_EDGES);
    end else begin
      if (snapshot_first <= done_late) begin
        allowed |= mbist_model_pkg::register_allowed(test_outcome, TEST_BUSY, offset, value);
      end
      if (snapshot_last > done_early) begin
        allowed |= mbist_model_pkg::register_allowed(test_outcome, TEST_DONE, offset, value);
      end
      state = $sformatf("test started at %.1f ns, DONE due %.1f to %.1f ns after it", test_start_edge,
                        done_early - test_start_edge, done_late - test_start_edge);
      if (snapshot_last <= done_early) begin
        state = {state, ", still running"};
      end else if (snapshot_first > done_late) begin
        state = {state, $sformatf(", done: 0x%04h expected", mbist_model_pkg::register_at_done(test_outcome, offset))};
      end
    end
    self_test_reads++;
    if (!allowed) begin
      fail($sformatf("%s reads 0x%04h at %.1f ns (%s)", register_info(address).name, value, address_edge, state));
    end
  endfunction

  // contents written by the host, for the read checks
  logic [1:0] control_value = 2'b00;
  logic [15:0] scratch_value = 16'h0000;

  function automatic void note_write(access_note_t note);
    case (note.address)
      REG_CONTROL: control_value = note.value[1:0];
      REG_SCRATCH: scratch_value = note.value;
      REG_MBIST_CONTROL: begin
        if (note.value[0]) begin
          note_start(note);
        end
      end
      default: ;
    endcase
  endfunction

  always @(negedge rst_n) begin
    control_value = 2'b00;
    scratch_value = 16'h0000;
    test_started = 1'b0;
    done_early = 1.0e30;
    done_late = 1.0e30;
  end

  // every read against the register map and what the host has written; STATUS, the counters and
  // BLOCK_CYCLES_MAX are judged where they are read
  function automatic void judge_read(access_note_t note);
    register_t entry;
    logic [6:0] address;
    logic [15:0] value;
    logic [15:0] expected;
    address = note.address;
    value = note.value;
    entry = register_info(address);
    if ((value & ~entry.used_bits) != 16'h0000) begin
      fail($sformatf("%s reads 0x%04h, with bits outside 0x%04h set", entry.name, value, entry.used_bits));
    end
    if (self_test_register(address)) begin
      judge_self_test_read(note);
      return;
    end
    case (entry.access)
      ACCESS_SHADOW: expected = register_of(shadow, address);
      ACCESS_READ_WRITE: expected = (address == REG_CONTROL) ? 16'(control_value) : scratch_value;
      ACCESS_WRITE_ONLY, ACCESS_UNMAPPED: expected = 16'h0000;
      ACCESS_READ_ONLY: begin
        if (address != REG_ID) begin
          return;
        end
        expected = LEVEL_ID;
      end
      default: return;
    endcase
    if (value !== expected) begin
      fail($sformatf("%s reads 0x%04h, expected 0x%04h", entry.name, value, expected));
    end
  endfunction

  initial begin
    access_note_t note;
    forever begin
      @(access_noted);
      while (access_notes.size() > 0) begin
        note = access_notes.pop_front();
        if (note.read) begin
          judge_read(note);
        end else begin
          note_write(note);
        end
      end
    end
  end

  task automatic start_self_test(bit in_hold);
    start_in_hold = in_hold;
    spi_write(REG_MBIST_CONTROL, MBIST_START);
    start_in_hold = 1'b0;
  endtask

  task automatic read_self_test_registers();
    logic [15:0] value;
    for (int offset = 1; offset <= 4; offset++) begin
      spi_read(REG_MBIST_CONTROL + 7'(offset), value);
    end
  endtask

  // Reads MBIST_STATUS until DONE. With sharp_end the first read that sees DONE comes just after
  // it, otherwise the read before comes just before it, so that DONE late or early shows. Under
  // a held reset the reads are placed by core_clk edges, otherwise at the latest or earliest DONE
  // that the fence allows. With released the datapath leaves the hold state at the end of the
  // test, and its epoch begins there.
  task automatic finish_self_test(bit sharp_end, bit released, output real busy_read, output real done_read);
    logic [15:0] value;
    real probe;
    int reads;
    if (test_counted) begin
      probe = core_edge_time + (real'(test_start_edges + DONE_EDGES - core_edges) + (sharp_end ? 0.5 : -0.5)) * core_cycle;
    end else begin
      probe = sharp_end ? done_late - (ACCESS_EARLY - 0.1) * core_cycle : done_early - (ACCESS_LATE + 0.1) * core_cycle;
    end
    busy_read = -1.0;
    if (sharp_end) begin
      wait_until(probe - ADDRESS_EDGE_NS - 4000.0);
      spi_read(REG_MBIST_STATUS, value);
      busy_read = spi_address_edge;
    end
    if ($realtime > probe - ADDRESS_EDGE_NS) begin
      fail($sformatf("the read that brackets DONE cannot start at %.1f ns", probe - ADDRESS_EDGE_NS));
    end
    wait_until(probe - ADDRESS_EDGE_NS);
    if (released) begin
      release_reset(test_release);
    end
    reads = 0;
    forever begin
      spi_read(REG_MBIST_STATUS, value);
      if (value[1]) begin
        break;
      end
      busy_read = spi_address_edge;
      reads++;
      if (reads > 3) begin
        fail($sformatf("MBIST_STATUS 0x%04h, DONE not set %.1f ns after the START", value, $realtime - test_start_edge));
      end
    end
    done_read = spi_address_edge;
    $display("self-test: DONE between %.1f and %.1f ns after the START, due %.1f to %.1f ns after it",
             busy_read + ACCESS_EARLY * core_cycle - test_start_edge, done_read + ACCESS_LATE * core_cycle - test_start_edge,
             done_early - test_start_edge, done_late - test_start_edge);
  endtask

  // A self-test in mid-traffic. A second START while it runs is ignored, a commit made meanwhile
  // is taken by block 0 after it, and frames cut by spi_cs_n do nothing. The lanes are 0 from the
  // fence to the restart, with STATUS at DP_IN_RESET alone, and after the clearing pass the
  // output matches the model restarted at x[0].
  task automatic self_test_in_traffic(params_t pending, bit sharp_end, bit print_window);
    logic [15:0] status;
    logic [15:0] value;
    real busy_read;
    real done_read;
    int ignored;
    start_self_test(1'b0);
    request_reset(test_start_edge);
    read_status(status);
    if (status != 16'h0002) begin
      fail($sformatf("STATUS 0x%04h in the self-test, expected 0x0002 (DP_IN_RESET alone)", status));
    end
    spi_read(REG_MBIST_STATUS, value);
    ignored = ignored_starts;
    start_self_test(1'b0);
    if (ignored_starts != ignored + 1) begin
      fail("the second START was not written while the test ran");
    end

    // commit and cut frames
    load_shadow(pending);
    commit_open = 1'b1;
    spi_write(REG_COMMIT, 16'h0001);
    spi_frame(1'b0, REG_CONTROL, 16'h0002, 31, value);
    spi_frame(1'b0, REG_MBIST_CONTROL, MBIST_START, 12, value);
    spi_read(REG_CONTROL, value);

    // reads spread over the test
    while ($realtime < done_early - 80000.0) begin
      read_status(status);
      if (status != 16'h0003) begin
        fail($sformatf("STATUS 0x%04h in the self-test with a commit pending, expected 0x0003 (COMMIT_PENDING, DP_IN_RESET)",
                       status));
      end
      read_self_test_registers();
      #(60000.0);
    end
    finish_self_test(sharp_end, 1'b1, busy_read, done_read);
    if (print_window) begin
      $display("FIGURE mbist_start_ns %0d", int'($floor(test_start_edge)));
      $display("FIGURE mbist_end_ns %0d", int'($ceil(done_read)));
    end
    check_restart(16'h5AA5, 1'b1);

    // results kept once the sequence has ended
    read_self_test_registers();
  endtask

  // START under a held rx reset: the test starts in the cycle after the write, and the sequence
  // stays in the hold state after DONE until CONTROL reads 0
  task automatic self_test_under_reset();
    logic [15:0] status;
    real busy_read;
    real done_read;
    spi_write(REG_CONTROL, 16'h0002);
    request_reset(spi_last_edge);
    wait_until(zero_from + 1000.0);
    read_status(status);
    if (status != 16'h0006) begin
      fail($sformatf("STATUS 0x%04h in the rx reset, expected 0x0006 (DP_IN_RESET, RX_IN_RESET)", status));
    end
    start_self_test(1'b1);
    read_status(status);
    read_self_test_registers();
    finish_self_test(1'b1, 1'b0, busy_read, done_read);

    // still held after the test
    read_status(status);
    if (status != 16'h0006) begin
      fail($sformatf("STATUS 0x%04h after the self-test under CONTROL 0x0002, expected 0x0006", status));
    end
    expect_register(REG_CONTROL, 16'h0002, "CONTROL after the self-test");
    wait_until(done_late + 12000.0);
    spi_write(REG_CONTROL, 16'h0000);
    release_reset(spi_last_edge);
    read_status(status);
    if (!status[STATUS_DP_IN_RESET] || status[STATUS_PLAYING]) begin
      fail($sformatf("STATUS 0x%04h in the first frame after the release (clearing pass: DP_IN_RESET 1 expected)", status));
    end
    check_restart(16'hC33C, 1'b0);
    read_self_test_registers();
  endtask

  // CONTROL written while a test runs: RX_RESET holds the rx side in reset, and the sequence
  // leaves the hold state only at the end of the test, after CONTROL is back at 0
  task automatic self_test_with_control();
    logic [15:0] status;
    real busy_read;
    real done_read;
    start_self_test(1'b0);
    request_reset(test_start_edge);
    read_status(status);
    spi_write(REG_CONTROL, 16'h0001);
    read_status(status);
    if (status != 16'h0002) begin
      fail($sformatf("STATUS 0x%04h in the self-test under CONTROL 0x0001, expected 0x0002", status));
    end
    spi_write(REG_CONTROL, 16'h0002);
    read_status(status);
    if (status != 16'h0006) begin
      fail($sformatf("STATUS 0x%04h in the self-test under CONTROL 0x0002, expected 0x0006 (RX_IN_RESET)", status));
    end
    spi_write(REG_CONTROL, 16'h0000);
    read_status(status);
    if (status != 16'h0006) begin
      fail($sformatf("STATUS 0x%04h in the self-test after CONTROL 0x0000, expected 0x0006 until the sequence ends",
                     status));
    end
    while ($realtime < done_early - 80000.0) begin
      read_self_test_registers();
      read_status(status);
      if (status != 16'h0006) begin
        fail($sformatf("STATUS 0x%04h in the self-test, expected 0x0006", status));
      end
      #(60000.0);
    end
    finish_self_test(1'b1, 1'b1, busy_read, done_read);
    check_restart(16'h0FF0, 1'b0);
    read_self_test_registers();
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

  // ----------------------------------------------------------------------------
  // ADC gaps

  // Playback pushes y[j] with the arrival of x[255 + PLAY_LEAD + j] (Maewo-OCR specification,
  // section Playback), so the first push comes with x[375].
  localparam int PLAY_LEAD = 120;
  localparam int GAP_SAMPLES = 4;

  // A gap of GAP_SAMPLES sample periods from now on, by adc_frame low or by rx_clk stopped
  task automatic adc_gap(bit clock_stop, int epoch);
    real length;
    length = real'(GAP_SAMPLES) * 2.0 * rx_period;
    gap_epoch.push_back(epoch);
    gap_time.push_back($realtime);
    gap_length.push_back(length);
    gap_clock_stop.push_back(clock_stop);
    gap_first_after.push_back(adc_i.size());

    // The stop begins at the next rising edge, and the frame-low slots with the next I cycle,
    // which is up to two periods away.
    if (clock_stop) begin
      gap_end.push_back($realtime + length);
      clock_stop_until = $realtime + length + 6.0 * rx_period;
      rx_stretch = length;
    end else begin
      gap_end.push_back($realtime + length + 2.0 * rx_period);
      frame_low_slots = GAP_SAMPLES;
    end
    wait_until($realtime + length + 2.0 * rx_period);
  endtask

  // A gap in the next epoch, the given number of core cycles after its block 1 starts. x[0] is
  // taken to be the first sample after the clearing pass, and check_gap_before_playback checks the
  // placing against the aligned x[0].
  int armed_epoch = -1;
  bit armed_stop = 1'b0;
  real armed_cycles = 0.0;
  event gap_armed;

  task automatic gap_next_epoch(bit clock_stop, real cycles);
    armed_epoch = epoch_release.size();
    armed_stop = clock_stop;
    armed_cycles = cycles;
    ->gap_armed;
  endtask

  initial begin
    int first;
    real block_one;
    forever begin
      @(gap_armed);
      while (epoch_release.size() <= armed_epoch) begin
        #100.0;
      end
      wait_until(epoch_release[armed_epoch] + real'(CLEAR_CYCLES) * core_period);
      first = adc_i.size();
      while (adc_i.size() <= first + 255) begin
        @(adc_event);
      end
      block_one = adc_time[first + 255] + 1.5 * rx_period + START_CYCLES * core_period;
      wait_until(block_one + armed_cycles * core_period);
      adc_gap(armed_stop, armed_epoch);
    end
  end

  function automatic string gap_kind(int gap);
    return gap_clock_stop[gap] ? "rx_clk stopped" : "adc_frame low";
  endfunction

  // The gap must lie between x[255] and x[255 + PLAY_LEAD], so after block 1 has started and
  // before the first push. STATUS stays quiet, because the DAC FIFO had not started, and the pin
  // latency less the gap matches the reference epoch's. A reset can start the DAC's I cycles one
  // rx_clk cycle later against the ADC's, so that much difference is allowed.
  task automatic check_gap_before_playback(int epoch, int reference);
    int gap;
    int after;
    real offset;
    real difference;
    gap = -1;
    foreach (gap_epoch[i]) begin
      if (gap_epoch[i] == epoch) begin
        gap = i;
      end
    end
    if (gap < 0 || current != epoch || !aligned) begin
      fail($sformatf("no ADC gap to judge in reset %0d", epoch));
      return;
    end
    after = gap_first_after[gap] - epoch_align[epoch];
    wait_compared(after + 256);
    offset = (gap_time[gap] - epoch_block_start(epoch, 1)) / core_period;
    $display("reset %0d: %s for %0d sample periods from %.0f core cycles after block 1 started, x[%0d] the first sample after it",
             epoch, gap_kind(gap), GAP_SAMPLES, offset, after);
    if (after < 256 || after > 255 + PLAY_LEAD) begin
      fail($sformatf("the gap of reset %0d came before x[%0d], outside x[256] to x[%0d]", epoch, after, 255 + PLAY_LEAD));
    end
    difference = epoch_latency[epoch] - epoch_latency[reference];
    $display("reset %0d: pin latency less the gap %.3f ns, %.3f ns in reset %0d without a gap", epoch,
             epoch_latency[epoch], epoch_latency[reference], reference);
    if (epoch_latency[reference] < 0.0 || difference > rx_period + 0.01 || difference < -rx_period - 0.01) begin
      fail($sformatf("pin latency less the gap %.3f ns in reset %0d, %.3f ns in reset %0d", epoch_latency[epoch], epoch,
                     epoch_latency[reference], reference));
    end
    check_quiet_status($sformatf("after the gap before playback in reset %0d", epoch));
  endtask

  // With adc_frame low in playback the DAC FIFO runs dry and sends zero samples, DAC_UNDERFLOW is
  // set, and y[j] then follows in order. The FIFO restarts at its start level, so the latency after
  // it is that of the epoch's start within one sample period.
  task automatic gap_in_playback();
    int zeros;
    real earlier;
    logic [15:0] status;
    wait_compared(compared + 64);
    earlier = latency_high;
    zeros = inserted_zeros;
    underflow_from = $realtime;
    underflow_until = $realtime + real'(2 * GAP_SAMPLES + 16) * rx_period;
    adc_gap(1'b0, current);
    wait_compared(compared + 384);
    zeros = inserted_zeros - zeros;
    $display("adc_frame low in playback: %0d zero samples while the DAC FIFO was empty, pin latency less the gap %.3f ns, %.3f ns before",
             zeros, latency_high, earlier);
    if (zeros < 1 || zeros > GAP_SAMPLES + 2) begin
      fail($sformatf("%0d zero samples around a gap of %0d sample periods in playback, 1 to %0d expected", zeros,
                     GAP_SAMPLES, GAP_SAMPLES + 2));
    end
    if (latency_high - earlier > 2.0 * rx_period + 0.01 || earlier - latency_high > 2.0 * rx_period + 0.01) begin
      fail($sformatf("pin latency less the gap %.3f ns after the DAC FIFO restarted, %.3f ns before", latency_high, earlier));
    end
    read_status(status);
    if (status != 16'h0028) begin
      fail($sformatf("STATUS 0x%04h after a gap in playback, expected 0x0028 (PLAYING, DAC_UNDERFLOW)", status));
    end
    spi_write(REG_STATUS, 16'h0008);
    wait_compared(compared + 256);
    check_quiet_status("after the gap in playback");
  endtask

  // With rx_clk stopped in playback dac_clk stops too and the DAC FIFO is not read, so no zero
  // sample goes out and the latency less the stop stays as it was
  task automatic clock_stop_in_playback();
    int zeros;
    real earlier;
    wait_compared(compared + 64);
    earlier = latency_high;
    zeros = inserted_zeros;
    adc_gap(1'b1, current);
    wait_compared(compared + 384);
    $display("rx_clk stopped in playback: pin latency less the stop %.3f ns, %.3f ns before", latency_high, earlier);
    if (inserted_zeros != zeros || latency_high - earlier > 0.01 || earlier - latency_high > 0.01) begin
      fail($sformatf("pin latency less the stop %.3f ns after rx_clk stopped in playback, %.3f ns before", latency_high, earlier));
    end
    check_quiet_status("after rx_clk stopped in playback");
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
    string names;
    report_latency();
    check_status_reads(1'b1);
    names = "";
    for (int f = 0; f < SAT_FLAGS; f++) begin
      if (seen_set[f]) begin
        names = {names, " ", flag_names[f]};
      end
    end
    $display("%0d STATUS reads judged against the model's clamps, %0d of %0d saturation bits settled, read as 1:%s",
             status_judged, settled_bits, SAT_FLAGS * status_judged, (names == "") ? " none" : names);
    $display("%0d DAC samples compared with the model, %0d SPI frames, %0d ADC samples clipped", compared_total,
             spi_frames, adc_clipped);
    $display("%0d self-test register reads judged against the model, %0d START writes ignored while BUSY",
             self_test_reads, ignored_starts);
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
    watchdog_ns = 700000.0;
    start_traffic();
    check_block_spacing();
    start_feedback(default_params(), onset);

    // BLOCK_CYCLES_MAX from here on leaves out the blocks around the faster samples
    spi_write(REG_BLOCK_CYCLES_MAX, 16'h0000);
    wait_compared(128 * (onset + 12));
    check_block_cycles(largest);
    if (largest > BLOCK_CYCLES_LIMIT) begin
      fail($sformatf("BLOCK_CYCLES_MAX %0d above %0d", largest, BLOCK_CYCLES_LIMIT));
    end
    measure_latency(0);
    check_quiet_status("at 35.2 MHz");
    $display("FIGURE block_cycles %0d", largest);
    rate_steps_in_playback();

    // gaps before playback at 35.2 MHz, where x[375] comes about 784 cycles after block 1 starts
    gap_next_epoch(1'b0, 730.0);
    soft_reset(16'h0001, 1000.0, active, 1'b0);
    wait_aligned(1);
    wait_compared(128 * 5);
    check_gap_before_playback(1, 0);
    gap_next_epoch(1'b1, 650.0);
    chip_reset(1000.0);
    wait_aligned(2);
    wait_compared(128 * 5);
    check_gap_before_playback(2, 0);
  endtask

  // rx_clk steps while playback runs, from 35.2 MHz to 32 MHz, then to 37.8, 35.2 and 32 MHz and
  // back to 35.2 MHz for the gap cases. Pushes follow the ADC arrivals, and the DAC FIFO is read at
  // the same rate as it is pushed, so every step must leave the latency in samples, the FIFO level
  // and the output as they were. No zero sample and no DAC_UNDERFLOW is allowed at a step.
  //
  // 37.8 MHz is the fastest rate in steps of 0.1 MHz at which 128 samples (778.9 core cycles) still
  // take longer than the block spacing. At 37.9 MHz they take 776.8 cycles, so the blocks start
  // every 777 cycles and fall behind the samples.
  localparam int RATE_STEPS = 4;
  real step_mhz[RATE_STEPS] = '{32.0, 37.8, 35.2, 32.0};
  int step_blocks[RATE_STEPS] = '{4, 9, 4, 4};

  task automatic wait_adc_index(int index);
    while (adc_i.size() <= index) begin
      @(adc_event);
    end
  endtask

  task automatic rate_steps_in_playback();
    real start_mhz;
    real start_ns;
    real latency;
    real rate;
    real expected;
    int first;
    int first_compared;
    int largest;
    logic [15:0] cycles;
    void'($value$plusargs("step_mhz=%f", step_mhz[1]));
    start_mhz = 1000.0 / rx_period;
    start_ns = latency_high;
    first_compared = compared;

    // latency in samples at the starting rate
    restart_sample_latency(0.0);
    wait_compared(compared + 128);
    latency = samples_high;
    $display("rate steps: latency %.1f samples, %.3f ns at the pins at %.1f MHz", latency, start_ns, start_mhz);
    if (samples_low != samples_high || latency != 380.0 && latency != 380.5) begin
      fail($sformatf("latency %.1f to %.1f samples at %.1f MHz, 380 or 380.5 expected", samples_low, samples_high,
                     start_mhz));
    end
    if (latency * 2.0 * rx_period - start_ns > 1.0 || start_ns - latency * 2.0 * rx_period > 1.0) begin
      fail($sformatf("latency of %.1f samples at %.1f MHz disagrees with %.3f ns at the pins", latency, start_mhz,
                     start_ns));
    end

    // Each step comes at the rising edge of an I cycle. The last step returns to the starting rate.
    rate_change_from = $realtime;
    rate_change_until = 1.0e30;
    for (int s = 0; s <= RATE_STEPS; s++) begin
      rate = (s < RATE_STEPS) ? step_mhz[s] : start_mhz;
      @(adc_event);
      $display("rx_clk %.1f -> %.1f MHz at %.1f ns, latency %.1f samples before the step", 1000.0 / rx_period, rate,
               $realtime, step_high);
      rx_period = 1000.0 / rate;
      begin_rate_step($realtime);
      if (s == RATE_STEPS) begin
        break;
      end
      first = adc_i.size();

      // BLOCK_CYCLES follows the new rate from the second block on
      wait_adc_index(first + 256);
      if (step_blocks[s] > 6) begin
        spi_write(REG_BLOCK_CYCLES_MAX, 16'h0000);
        wait_adc_index(first + 128 * (step_blocks[s] - 2));
        check_block_cycles(largest);
      end else begin
        expected = 256.0 * rx_period / core_period;
        spi_read(REG_BLOCK_CYCLES, cycles);
        $display("block cycles: BLOCK_CYCLES %0d, 128 sample periods are %.2f core cycles", cycles, expected);
        if (real'(cycles) < expected - 1.5 || real'(cycles) > expected + 1.5) begin
          fail($sformatf("BLOCK_CYCLES %0d at %.1f MHz, %.2f expected", cycles, rate, expected));
        end
      end

      wait_adc_index(first + 128 * step_blocks[s]);
      $display("at %.1f MHz: latency %.1f samples over the %0d samples that arrived and left at this rate", rate,
               step_high, step_count);
      if (step_count == 0 || step_low != latency || step_high != latency) begin
        fail($sformatf("latency %.1f to %.1f samples over %0d samples at %.1f MHz, %.1f before the steps", step_low,
                       step_high, step_count, rate, latency));
      end
    end

    // back at the starting rate, the latency in ns must be as before
    rate_change_until = $realtime + 30000.0;
    wait_until(rate_change_until);
    wait_compared(compared + 64);
    $display("rate steps: %0d samples compared, latency %.1f to %.1f samples across the steps, %.3f ns at the pins at %.1f MHz again",
             compared - first_compared, samples_low, samples_high, latency_high, start_mhz);
    if (samples_low != latency || samples_high != latency) begin
      fail($sformatf("latency %.1f to %.1f samples across the rx_clk steps, %.1f before them", samples_low, samples_high,
                     latency));
    end
    if (latency_high - start_ns > 0.02 || start_ns - latency_high > 0.02) begin
      fail($sformatf("pin latency %.3f ns after the rx_clk steps, %.3f ns before them", latency_high, start_ns));
    end
    check_quiet_status("after the rx_clk steps");
  endtask

  // Block 1 gets its 128 new samples at 38.2 MHz, in about 770 core cycles, and must still start S
  // cycles after block 0 (Maewo-OCR interface, section Samples faster than the block spacing). This
  // is done before playback, because above 37.9 MHz the blocks fall behind the samples and playback
  // would read words before T3 writes them. The ADC frames stay broken through the clearing pass,
  // so that x[0] is known, and x[256] comes at 20 MHz, after the start of block 1. A sample is
  // written into the ADC FIFO at the rising edge that starts the next I cycle, so the rate changes
  // at those edges.
  localparam real SPACING_TEST_PERIOD = 26.15;

  task automatic check_block_spacing();
    int first;
    real normal_period;
    real span;
    logic [15:0] cycles;
    normal_period = rx_period;
    adc_broken = 1'b1;
    wait_until(epoch_release[0] + CLEAR_CYCLES * core_period + 500.0);
    adc_broken = 1'b0;
    rate_change_from = epoch_release[0];
    rate_change_until = 1.0e30;
    first = adc_i.size();
    while (adc_i.size() < first + 129) begin
      @(adc_event);
    end
    rx_period = SPACING_TEST_PERIOD;
    while (adc_i.size() < first + 257) begin
      @(adc_event);
    end
    rx_period = 50.0;
    span = (adc_time[first + 256] - adc_time[first + 128]) / core_period;
    @(adc_event);
    rx_period = normal_period;
    rate_change_until = $realtime + 30000.0;
    spi_read(REG_BLOCK_CYCLES, cycles);
    $display("block spacing: x[128] to x[255] came in %.1f core cycles, BLOCK_CYCLES %0d", span, cycles);
    if (span > real'(BLOCK_SPACING) - 4.0) begin
      fail($sformatf("x[128] to x[255] took %.1f core cycles, not below BLOCK_SPACING %0d", span, BLOCK_SPACING));
    end
    if (cycles != 16'(BLOCK_SPACING)) begin
      fail($sformatf("BLOCK_CYCLES %0d after a block whose samples came in %.1f core cycles, expected %0d", cycles,
                     span, BLOCK_SPACING));
    end
    wait_aligned(0);
    if (align_adc != first) begin
      fail($sformatf("x[0] is ADC sample %0d, not %0d, the first after the broken frames", align_adc, first));
    end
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
    // The power word drops by 2 (W - 12) bits of the reference, so the carrier grows with the
    // rail to saturate the bin at every width.
    set = default_params();
    set.gain0 = 1023;
    set.gain1 = 1023;
    set.step1 = 0;
    commit(set);
    first_gain_block = last_applied;
    feedback_on = 1'b0;
    lower_channel.level = 0.0;
    upper_channel.level = 0.0;
    carrier_amplitude = 110.0 * real'(HEADROOM);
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
    // a power of 2^22 is |R| of 2^(W-1), the full scale of one rail
    if (model.power_peak < (longint'(1) << 22)) begin
      fail($sformatf("the smoothed power reached only %0d, short of 2^22", model.power_peak));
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

    // a self-test in mid-traffic, then a whole-chip reset while it runs; a frame while rst_n is
    // low is ignored
    start_self_test(1'b0);
    request_reset(test_start_edge);
    read_self_test_registers();
    wait_until(test_start_edge + 40000.0);
    gap_next_epoch(1'b0, 760.0);
    rst_n = 1'b0;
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
    for (int offset = 0; offset <= 4; offset++) begin
      expect_register(REG_MBIST_CONTROL + 7'(offset), 16'h0000, "self-test register after rst_n in the test");
    end
    wait_aligned(1);
    set = shadow;
    set.gain1 = 180;
    commit(set);
    wait_compared(128 * 8);
    check_quiet_status("after rst_n");
    measure_latency(0);
    check_gap_before_playback(1, 0);

    // gaps once playback runs
    clock_stop_in_playback();
    gap_in_playback();
  endtask

  task automatic run_soft_reset(logic [15:0] control);
    params_t set;
    params_t pending;
    int onset;
    watchdog_ns = control[1] ? 1600000.0 : 1100000.0;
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
    // rx_clk stopped before playback after a datapath reset, adc_frame low after an rx reset
    gap_next_epoch(!control[1], control[1] ? 700.0 : 650.0);
    soft_reset(control, 3000.0, pending, 1'b1);
    wait_aligned(1);
    wait_compared(128 * 8);
    check_quiet_status("after the reset");
    measure_latency(0);
    check_gap_before_playback(1, 0);

    // memory self-tests in mid-traffic, each followed by a gap of the other kind
    gap_next_epoch(control[1], control[1] ? 600.0 : 830.0);
    if (control[1]) begin
      self_test_under_reset();
      wait_aligned(2);
      wait_compared(128 * 6);
      check_quiet_status("after the self-test under an rx reset");
      check_gap_before_playback(2, 0);
      self_test_with_control();
      wait_aligned(3);
    end else begin
      pending.gain0 = 280;
      pending.step1 = 36;
      self_test_in_traffic(pending, 1'b0, 1'b1);
      wait_aligned(2);
    end
    wait_compared(128 * 8);
    check_quiet_status("after the self-test");
    measure_latency(0);
    if (!control[1]) begin
      check_gap_before_playback(2, 0);
    end
  endtask

  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] later;
    logic [15:0] status;
    real pause_start;
    real pause_end;
    int zero_samples;
    logic [6:0] unmapped[14] = '{7'h0E, 7'h0F, 7'h12, 7'h19, 7'h1F, 7'h25, 7'h27, 7'h2D, 7'h2F, 7'h30, 7'h44, 7'h49,
                                 7'h4A, 7'h7F};
    params_t defaults;
    int block;
    int onset;
    watchdog_ns = 2000000.0;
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
    expect_register(REG_ID, LEVEL_ID, "ID");
    expect_register(REG_CONTROL, 16'h0000, "CONTROL reset value");
    expect_register(REG_COMMIT, 16'h0000, "COMMIT reads zero");
    defaults = default_params();
    for (int i = 0; i < 12; i++) begin
      expect_register(SHADOW_REGISTERS[i], register_of(defaults, SHADOW_REGISTERS[i]), "shadow reset value");
    end
    for (int i = 0; i < 14; i++) begin
      if (register_info(unmapped[i]).access != ACCESS_UNMAPPED) begin
        fail($sformatf("address 0x%02h of the unmapped list is mapped", unmapped[i]));
      end
      expect_register(unmapped[i], 16'h0000, "unmapped address");
    end
    for (logic [6:0] address = REG_MBIST_CONTROL; address <= REG_MBIST_FIRST_BIT; address++) begin
      expect_register(address, register_info(address).reset_value, "self-test register reset value");
    end

    // widths and limits of the shadow registers
    for (int i = 0; i < 12; i++) begin
      write_shadow(SHADOW_REGISTERS[i], 16'hFFFF);
      expect_register(SHADOW_REGISTERS[i], register_of(shadow, SHADOW_REGISTERS[i]), "shadow register written with 0xFFFF");
    end
    write_shadow(REG_BULK_DELAY, 16'd144);
    expect_register(REG_BULK_DELAY, 16'd143, "BULK_DELAY written with 144");
    write_shadow(REG_BULK_DELAY, 16'd143);
    expect_register(REG_BULK_DELAY, 16'd143, "BULK_DELAY written with 143");
    write_shadow(REG_BULK_DELAY, 16'd100);
    expect_register(REG_BULK_DELAY, 16'd100, "BULK_DELAY written with 100");
    load_shadow(defaults);
    for (int i = 0; i < 12; i++) begin
      expect_register(SHADOW_REGISTERS[i], register_of(defaults, SHADOW_REGISTERS[i]), "shadow register rewritten");
    end

    // read-only and unused bits, unmapped writes
    spi_write(REG_SCRATCH, 16'h8001);
    expect_register(REG_SCRATCH, 16'h8001, "SCRATCH");
    spi_write(REG_ID, 16'h0000);
    expect_register(REG_ID, LEVEL_ID, "ID after a write");
    spi_write(REG_APPLIED_BLOCK, 16'h0055);
    expect_register(REG_APPLIED_BLOCK, 16'h0000, "APPLIED_BLOCK after a write");
    spi_write(REG_CONTROL, 16'hFFFC);
    expect_register(REG_CONTROL, 16'h0000, "CONTROL after writing its unused bits");

    // self-test registers: START is bit 0 alone, and the others are read-only
    spi_write(REG_MBIST_CONTROL, 16'hFFFE);
    for (logic [6:0] address = REG_MBIST_STATUS; address <= REG_MBIST_FIRST_BIT; address++) begin
      spi_write(address, 16'hFFFF);
    end
    for (logic [6:0] address = REG_MBIST_CONTROL; address <= REG_MBIST_FIRST_BIT; address++) begin
      expect_register(address, 16'h0000, "self-test register after writes that start no test");
    end
    read_status(status);
    if (status[STATUS_DP_IN_RESET]) begin
      fail($sformatf("STATUS 0x%04h after writes to the self-test registers without START", status));
    end

    for (int i = 0; i < 14; i++) begin
      spi_write(unmapped[i], 16'hFFFF);
    end
    for (int i = 0; i < 14; i++) begin
      expect_register(unmapped[i], 16'h0000, "unmapped address after a write");
    end
    for (int i = 0; i < 12; i++) begin
      expect_register(SHADOW_REGISTERS[i], register_of(defaults, SHADOW_REGISTERS[i]), "shadow register after unmapped writes");
    end
    expect_register(REG_MBIST_STATUS, 16'h0000, "MBIST_STATUS after unmapped writes");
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
    if (value !== LEVEL_ID) begin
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

    // The block that lost 24 samples took 24 sample periods more, about 1,092 cycles, and
    // BLOCK_CYCLES_MAX keeps it while the blocks after it take 920 again.
    wait_adc_samples(384);
    spi_read(REG_BLOCK_CYCLES, value);
    spi_read(REG_BLOCK_CYCLES_MAX, later);
    $display("after the broken frames: BLOCK_CYCLES %0d, BLOCK_CYCLES_MAX %0d", value, later);
    if (value < 918 || value > 922 || later < 1080 || later > 1105) begin
      fail($sformatf("BLOCK_CYCLES %0d and BLOCK_CYCLES_MAX %0d after a block with 24 samples missing, expected about 920 and 1092",
                     value, later));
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
    epoch_request[epoch_request.size() - 1] = $realtime;
    check_test_mode();
    self_test_after_test_mode();
  endtask

  // rst_n after the test-mode frames: the first frame after it reads MBIST_STATUS at 0. Then a
  // START in the hold of a datapath reset, and CONTROL back at 0 while the test runs, so that the
  // datapath restarts at the end of the test. Here the read just before the earliest DONE is
  // the sharp one. Last, rst_n after DONE.
  task automatic self_test_after_test_mode();
    logic [15:0] value;
    logic [15:0] status;
    real busy_read;
    real done_read;
    rst_n = 1'b0;
    #(8.0 * rx_period);
    monitor_on = 1'b1;
    zero_from = $realtime;
    zero_until = 1.0e30;
    lenient_from = $realtime;
    lenient_until = 1.0e30;
    #200.0;
    rst_n = 1'b1;
    zero_until = $realtime;
    lenient_until = $realtime + 20.0 * rx_period;
    shadow = default_params();
    active = default_params();
    begin_epoch(active);
    #5.0;
    spi_read(REG_MBIST_STATUS, value);
    if (value != 16'h0000) begin
      fail($sformatf("MBIST_STATUS 0x%04h in the first frame after rst_n", value));
    end
    read_self_test_registers();
    wait_aligned(epoch_release.size() - 1);
    wait_compared(128 * 3);

    // START in the hold, CONTROL released while the test runs
    spi_write(REG_CONTROL, 16'h0001);
    request_reset(spi_last_edge);
    wait_until(zero_from + 1000.0);
    start_self_test(1'b1);
    read_status(status);
    if (status != 16'h0002) begin
      fail($sformatf("STATUS 0x%04h in a self-test under CONTROL 0x0001, expected 0x0002", status));
    end
    spi_write(REG_CONTROL, 16'h0000);
    while ($realtime < done_early - 80000.0) begin
      read_status(status);
      if (status != 16'h0002) begin
        fail($sformatf("STATUS 0x%04h in the self-test after CONTROL 0x0000, expected 0x0002 until it ends", status));
      end
      read_self_test_registers();
      #(60000.0);
    end
    finish_self_test(1'b0, 1'b1, busy_read, done_read);
    check_restart(16'h6996, 1'b0);
    read_self_test_registers();
    wait_aligned(epoch_release.size() - 1);
    wait_compared(128 * 4);
    check_quiet_status("after the self-test that follows test mode");

    // rst_n clears DONE, and the first frame after it reads 0
    chip_reset(6.0 * rx_period);
    #5.0;
    spi_read(REG_MBIST_STATUS, value);
    if (value != 16'h0000) begin
      fail($sformatf("MBIST_STATUS 0x%04h in the first frame after rst_n, DONE must clear", value));
    end
    read_self_test_registers();
    wait_aligned(epoch_release.size() - 1);
    wait_compared(128 * 2);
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
    if (value !== LEVEL_ID) begin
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

      // gaps before playback in the last two phases
      if (phase >= 2) begin
        gap_next_epoch(phase == 2, (phase == 2) ? 800.0 : 550.0);
      end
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
      if (phase >= 2) begin
        check_gap_before_playback(phase, 0);
      end
    end
    check_core_stall();
  endtask

  // ----------------------------------------------------------------------------
  // saturation runs

  // Single-carrier level of the forward transform (Maewo-OCR specification, section Signal level),
  // and the carrier's bin. Bin 255 is the last of the stream, so its clamps come at the end of each
  // window. At BULK_DELAY 0 it reaches the reference transform turned by 135 degrees, which keeps
  // T2 below its own level while T1 is at the worst phase.
  localparam real CARRIER_LIMIT_DBFS = (W == 14) ? -12.0 : -24.1;
  localparam real CARRIER_MARGIN_DB = 0.2;
  localparam int CARRIER_BIN = 255;

  // Where a saturation case scales its input by HEADROOM, every word of the engine keeps its
  // fraction of the rail. A gained output then leaves 12 bits where the rail is wider, and OUT_SAT
  // comes with it.
  localparam logic [SAT_FLAGS-1:0] WIDE_OUT_SAT = (W > 12) ? SAT_FLAGS'(1) << SAT_OUT : '0;

  function automatic logic [SAT_FLAGS-1:0] only(int flag);
    return SAT_FLAGS'(1) << flag;
  endfunction

  function automatic real carrier_at(real margin_db);
    return 2048.0 * $pow(10.0, (CARRIER_LIMIT_DBFS + margin_db) / 20.0);
  endfunction

  // first block whose T1 takes only samples sent from now on
  function automatic int next_whole_block();
    return (adc_i.size() - align_adc + 127) / 128 + 1;
  endfunction

  // A read whose snapshot falls at the given time. The saturation bits must be settled there, the
  // given ones to 1 and all others but the free ones to 0.
  task automatic read_saturation_at(real snapshot, logic [SAT_FLAGS-1:0] set_bits, string what,
                                    logic [SAT_FLAGS-1:0] free_bits = '0);
    logic [15:0] status;
    wait_until(snapshot - 750.0 - 1.5 * core_period);
    spi_read(REG_STATUS, status);
    note_status_read(status, what, set_bits, ~(set_bits | free_bits));
  endtask

  // W1C write with its 32nd rising edge at the given time
  task automatic clear_saturation_at(real edge_time, logic [SAT_FLAGS-1:0] clear_bits);
    wait_until(edge_time - 3150.0);
    spi_write(REG_STATUS, 16'(clear_bits) << STATUS_RX_SAT);
  endtask

  // a lone carrier on a bin centre, noise and feedback off; phase 0 puts every T1 bin value of
  // the carrier on a rail
  task automatic start_carrier(int bin, real amplitude, real phase);
    feedback_on = 1'b0;
    lower_channel.level = 0.0;
    upper_channel.level = 0.0;
    carrier_bin = bin;
    carrier_phase = phase;
    carrier_origin = align_adc;
    carrier_amplitude = amplitude;
  endtask

  // STEP 0 from block 0 on, so that the canceller leaves the carrier alone, traffic until the
  // output is aligned, then a quiet input and every saturation bit cleared
  task automatic start_quiet();
    params_t set;
    int block;
    start_traffic();
    set = default_params();
    set.step0 = 0;
    set.step1 = 0;
    commit(set);
    wait_aligned(current);
    start_carrier(CARRIER_BIN, 0.0, 0.0);
    block = next_whole_block() + 3;
    clear_saturation_at(block_start_estimate(block) + 300.0 * core_period, '1);
    read_saturation_at(block_start_estimate(block) + 450.0 * core_period, '0, "quiet input after a clear");
  endtask

  task automatic run_saturation_under();
    int block;
    longint largest;
    watchdog_ns = $realtime + 400000.0;
    start_quiet();
    start_carrier(CARRIER_BIN, carrier_at(-CARRIER_MARGIN_DB), 0.0);
    block = next_whole_block();
    for (int n = block; n < block + 6; n++) begin
      read_saturation_at(block_start_estimate(n) + 545.0 * core_period, '0, "carrier 0.2 dB under the level");
    end

    // T1 must come within 0.3 dB of its full scale
    wait_compared(128 * (block + 6));
    largest = model.received_peak;
    $display("carrier under the level: %.1f LSB, largest received bin rail %0d", carrier_amplitude, largest);
    if (largest < longint'(real'(RAIL_MAX) * $pow(10.0, -0.3 / 20.0)) || largest > RAIL_MAX) begin
      fail($sformatf("the carrier under the level gives a largest bin rail of %0d, not within 0.3 dB of %0d", largest,
                     RAIL_MAX));
    end
  endtask

  // Reads come right after the cycle in which the last clamp of a window can set its bit, and
  // right before the first, so that a flag that comes late or early shows.
  task automatic run_saturation_over();
    int block;
    watchdog_ns = $realtime + 400000.0;
    start_quiet();
    start_carrier(CARRIER_BIN, carrier_at(CARRIER_MARGIN_DB), 0.0);
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block) + 545.0 * core_period, only(SAT_RX),
                       "carrier 0.2 dB over the level");

    // writing zero leaves the bits, and another register's write does not touch them
    spi_write(REG_STATUS, ~SATURATION_BITS);
    spi_write(REG_SCRATCH, 16'hFFFF);
    read_saturation_at(block_start_estimate(block + 2) + 545.0 * core_period, only(SAT_RX),
                       "after writing zero to it");

    // a clear between two T1 holds until the next one clamps
    clear_saturation_at(block_start_estimate(block + 3) + 560.0 * core_period, only(SAT_RX));
    read_saturation_at($realtime, '0, "right after the clear");
    read_saturation_at(block_start_estimate(block + 4) + 545.0 * core_period, only(SAT_RX), "set again by the next T1");
    clear_saturation_at(block_start_estimate(block + 5) + 560.0 * core_period, only(SAT_RX));
    read_saturation_at(block_start_estimate(block + 6) + 125.0 * core_period, '0, "just before the next T1 can clamp");
    read_saturation_at(block_start_estimate(block + 6) + 545.0 * core_period, only(SAT_RX), "set again by the next T1");
    clear_saturation_at(block_start_estimate(block + 7) + 560.0 * core_period, '1);
    read_saturation_at($realtime, '0, "right after a clear of every bit");
    read_saturation_at(block_start_estimate(block + 8) + 545.0 * core_period, only(SAT_RX),
                       "set again after a clear of every bit");
  endtask

  // Before each reset the carrier stops and the noise comes back, which clamps nothing and lets
  // the output be aligned after the reset. The carrier then returns in phase with the new x[0].
  task automatic quiet_then_noise();
    carrier_amplitude = 0.0;
    wait_adc_samples(128 * 3);
    lower_channel.level = 1.0;
    upper_channel.level = 1.0;
  endtask

  // RX_SAT is kept through a datapath reset and cleared by the host after it, cleared by the host
  // while an rx reset holds, and cleared by rst_n. Every read from the reset to the return of the
  // carrier must find the bits settled.
  task automatic run_saturation_resets();
    params_t set;
    logic [15:0] status;
    int block;
    int first;
    watchdog_ns = $realtime + 900000.0;
    start_quiet();
    first = current;
    start_carrier(CARRIER_BIN, carrier_at(CARRIER_MARGIN_DB), 0.0);
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block) + 545.0 * core_period, only(SAT_RX),
                       "before the resets");

    for (int epoch = 1; epoch <= 2; epoch++) begin
      quiet_then_noise();
      status_settle_set = only(SAT_RX);
      status_settle_clear = ~only(SAT_RX);
      hold_clear = (epoch == 2) ? only(SAT_RX) : '0;
      soft_reset(16'(epoch), 1000.0, active, 1'b0);
      hold_clear = '0;
      wait_aligned(first + epoch);
      if (epoch == 1) begin
        spi_write(REG_STATUS, 16'(only(SAT_RX)) << STATUS_RX_SAT);
        status_settle_set = '0;
        status_settle_clear = '1;
      end
      read_status(status);
      status_settle_set = '0;
      status_settle_clear = '0;
      start_carrier(CARRIER_BIN, carrier_at(CARRIER_MARGIN_DB), 0.0);
      block = next_whole_block();
      read_saturation_at(block_start_estimate(block) + 545.0 * core_period, only(SAT_RX),
                         "set again after the reset");
    end

    // rst_n in mid-traffic, STEP 0 again from block 0 on
    quiet_then_noise();
    chip_reset(6.0 * rx_period);
    #5.0;
    status_settle_clear = '1;
    read_status(status);
    set = default_params();
    set.step0 = 0;
    set.step1 = 0;
    commit(set);
    wait_aligned(first + 3);
    read_status(status);
    status_settle_clear = '0;
    start_carrier(CARRIER_BIN, carrier_at(CARRIER_MARGIN_DB), 0.0);
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block) + 545.0 * core_period, only(SAT_RX),
                       "set again after rst_n");
  endtask

  function automatic void add_pulse(int index, int re, int im);
    pulse_index.push_back(index);
    pulse_re.push_back(re);
    pulse_im.push_back(im);
  endfunction

  // samples of the stage pair 1 twiddle case at 14 bits, each rail at +2047, 0 or -2047: {re, im}
  localparam int TWIDDLE_255_POSITIONS[16] = '{15, 79, 143, 207, 31, 95, 159, 223, 47, 111, 175, 239, 63, 127, 191, 255};
  localparam int TWIDDLE_255_SIGNS[16][2] = '{'{1, -1}, '{-1, 0}, '{-1, 1}, '{1, 1}, '{0, -1}, '{-1, 0}, '{0, 1},
                                             '{1, 1}, '{-1, -1}, '{0, -1}, '{-1, 1}, '{1, 1}, '{-1, -1}, '{-1, 1},
                                             '{1, 1}, '{1, -1}};

  // Each bit alone: a twiddle product of T1 at its last position and of T2, the twiddle product
  // after stage pair 2 of T1, stage 3 of T3, the canceller's gained output at GAIN0 = 1023, the
  // reference transform with a carrier that reaches T1 at 45 degrees and T2 on a rail, and the
  // inverse with one impulse at GAIN 1023.
  task automatic run_saturation_kinds();
    params_t set;
    int block;
    int first;
    watchdog_ns = $realtime + 800000.0;
    start_quiet();

    // Four samples at positions 63, 127, 191 and 255 of one T1 clamp only the twiddle product of
    // position 255 in stage pair 0, where the next transform's tag is already in the stage. The
    // kept half carries them to the T2 of three blocks later, which clamps as well. At 14 bits no
    // 12-bit sample can clamp stage pair 0, so sixteen full-scale samples at the positions that
    // feed position 255 of stage pair 1 clamp its twiddle product there instead, and nothing else.
    block = next_whole_block();
    first = align_adc + 128 * (block - 1);
    if (W == 12) begin
      add_pulse(first + 63, 1024, -1024);
      add_pulse(first + 127, -1024, -1024);
      add_pulse(first + 191, -1023, 1023);
      add_pulse(first + 255, 1023, 1023);
    end else begin
      foreach (TWIDDLE_255_POSITIONS[i]) begin
        add_pulse(first + TWIDDLE_255_POSITIONS[i], 2047 * TWIDDLE_255_SIGNS[i][0], 2047 * TWIDDLE_255_SIGNS[i][1]);
      end
    end
    read_saturation_at(block_start_estimate(block) + 545.0 * core_period, only(SAT_RX), "T1 clamps at position 255");
    clear_saturation_at(block_start_estimate(block + 1) + 600.0 * core_period, '1);
    read_saturation_at($realtime, '0, "right after the clear");
    // At 14 bits the kept half without the bins outside both channels stays below the rails of T2.
    read_saturation_at(block_start_estimate(block + 4) + 140.0 * core_period, (W == 12) ? only(SAT_REF) : '0,
                       "the same words in T2");
    clear_saturation_at(block_start_estimate(block + 5) + 200.0 * core_period, '1);
    read_saturation_at($realtime, '0, "right after the clear");

    // A pattern of period 16 with (183, 183) at phases 1 and 9 and its negative at 5 and 13 builds
    // up to (1464, 1464) at position 5 of the first 16-point group after stage pair 2, where the
    // twiddle turns it by 45 degrees onto the real rail. Nothing else of T1 clamps.
    pattern_re = '{0, 183 * HEADROOM, 0, 0, 0, -183 * HEADROOM, 0, 0, 0, 183 * HEADROOM, 0, 0, 0, -183 * HEADROOM, 0, 0};
    pattern_im = pattern_re;
    pattern_origin = align_adc;
    pattern_on = 1'b1;
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block) + 545.0 * core_period, only(SAT_RX), "T1 clamps after stage pair 2");
    pattern_on = 1'b0;
    block = next_whole_block() + 4;
    clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, '1);
    read_saturation_at($realtime, '0, "right after the clear");

    // The same twiddle at position 250, the end of the transform: a carrier of 260 LSB in bin 31,
    // sent only at positions 2, 6, 10 and so on, is the input that stage pair 2 sums into one word
    // of 1470 (1 + j) there, which the twiddle turns onto the real rail.
    start_carrier(31, 260.0 * HEADROOM, 0.0);
    carrier_every = 4;
    carrier_offset = 2;
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block) + 545.0 * core_period, only(SAT_RX), "T1 clamps at position 250",
                       only(SAT_REF));
    carrier_amplitude = 0.0;
    carrier_every = 1;
    carrier_offset = 0;
    block = next_whole_block() + 4;
    clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, '1);
    read_saturation_at($realtime, '0, "right after the clear");

    // An impulse of 400 LSB every 16 samples, with channel 0 over every bin at GAIN0 = 384: T1
    // peaks at 1600, and T3 sums the 16 bins of 600 into 2400 at stage 3, the unscaled BF2II of
    // stage pair 1. The later stages only halve it. T2 may clamp once the output reaches it.
    set = active;
    set.first_bin0 = 0;
    set.last_bin0 = 255;
    set.gain0 = 384;
    commit(set);
    pattern_re = '{400 * HEADROOM, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    pattern_im = '{16{0}};
    pattern_origin = align_adc;
    pattern_on = 1'b1;
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block + 1) + 805.0 * core_period, only(SAT_INV) | WIDE_OUT_SAT,
                       "T3 clamps at stage 3", only(SAT_REF));
    pattern_on = 1'b0;
    set = active;
    set.first_bin0 = 160;
    set.gain0 = 256;
    commit(set);
    block = next_whole_block() + 4;
    clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, '1);
    read_saturation_at($realtime, '0, "right after the clear");

    // 50 LSB gives X = 800 on the real rail, and GAIN0 = 1023 clamps it
    start_carrier(CARRIER_BIN, 50.0 * HEADROOM, 0.0);
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block + 1) + 300.0 * core_period, '0, "carrier at GAIN0 256");
    set = active;
    set.gain0 = 1023;
    commit(set);
    block = last_applied;
    read_saturation_at(block_start_estimate(block + 1) + 150.0 * core_period, only(SAT_CANCEL),
                       "carrier at GAIN0 1023");
    clear_saturation_at(block_start_estimate(block + 2) + 200.0 * core_period, '1);
    read_saturation_at($realtime, '0, "right after the clear");
    read_saturation_at(block_start_estimate(block + 3) + 150.0 * core_period, only(SAT_CANCEL),
                       "set again by the canceller");

    // 150 LSB at 45 degrees: T1 rails at 1697, and T2 sees it turned onto a rail
    set.gain0 = 256;
    commit(set);
    start_carrier(CARRIER_BIN, 150.0 * HEADROOM, PI / 4.0);
    block = next_whole_block() + 4;
    clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, '1);
    read_saturation_at($realtime, '0, "carrier at 45 degrees, right after a clear");
    read_saturation_at(block_start_estimate(block + 1) + 140.0 * core_period, only(SAT_REF),
                       "carrier at 45 degrees");

    // One impulse of 800 LSB at the last position of a T1: each bin is 50, the gain makes it 200,
    // and T3 sums the channel bins back into its last sample, which clamps. BULK_DELAY 143 keeps
    // the impulse out of T2 for four blocks, and the carrier has left the history before. At 14
    // bits one sample can't carry enough, and samples of 2047 LSB at the last three positions
    // (-, +, +) clamp the same last stage at position 255, and the output clamp with it.
    carrier_amplitude = 0.0;
    block = next_whole_block();
    set.gain0 = 1023;
    set.gain1 = 1023;
    set.bulk_delay = 143;
    commit(set);
    clear_saturation_at(block_start_estimate(block + 5) + 200.0 * core_period, '1);
    read_saturation_at($realtime, '0, "quiet input at GAIN 1023, right after a clear");
    first = align_adc + 128 * (block + 7);
    if (W == 12) begin
      add_pulse(first + 127, 800, 0);
    end else begin
      add_pulse(first + 125, -2047, 0);
      add_pulse(first + 126, 2047, 0);
      add_pulse(first + 127, 2047, 0);
    end
    read_saturation_at(block_start_estimate(block + 8) + 805.0 * core_period, only(SAT_INV) | WIDE_OUT_SAT,
                       "impulse at GAIN 1023");
    wait_compared(128 * (block + 9));
  endtask

  // An error E = X - rnd(W R, 14) that clamps below the rail by less than 16, with bit 4 of X
  // clear, so that the bit decides the clamp. A carrier in bin 200 at STEP0 = 32 lets W grow for
  // six blocks, and STEP0 = 0 then freezes it. Just before the T1 of block n takes its first
  // sample, the model has run block n - 2, which is all that R(n) needs, so the carrier can be
  // set for that one T1 such that X(n) gives the wanted error. Nothing else clamps meanwhile.
  // Then the same carrier turned by -90 degrees turns the estimate with it, far below zero on
  // the imaginary rail, and X(n) puts the error of that rail just above the rail maximum.
  localparam int ERROR_BIN = 200;

  task automatic error_near_rail();
    params_t set;
    set = default_params();
    set.step0 = 32;
    set.step1 = 0;
    start_carrier(ERROR_BIN, 40.0 * HEADROOM, 0.0);
    commit(set);
    wait_adc_samples(128 * 6);
    set.step0 = 0;
    commit(set);
    clear_saturation_at(block_start_estimate(next_whole_block()) + 200.0 * core_period, '1);
    place_error(set, 1'b0);

    start_carrier(ERROR_BIN, 40.0 * HEADROOM, -PI / 2.0);
    wait_adc_samples(128 * 5);
    clear_saturation_at(block_start_estimate(next_whole_block()) + 200.0 * core_period, '1);
    place_error(set, 1'b1);
  endtask

  // the carrier of one T1 that puts the error of bin ERROR_BIN next to a rail: the real rail 1 to
  // 16 below the minimum, or the imaginary rail 1 to 16 above the maximum
  task automatic place_error(params_t set, bit imaginary);
    ocr_model probe;
    cplx_t frame[256];
    cplx_t spectrum[256];
    cplx_t reference;
    cplx_t weight;
    cplx_t received;
    longint estimate_re;
    longint estimate_im;
    longint error_re;
    longint error_im;
    longint target_re;
    longint target_im;
    longint clamps;
    int position;
    int block;
    int first;
    int index;
    real amplitude;
    real phase;
    bit found;

    // A block in which no X fits is skipped, and the carrier then moves by 6 percent, which
    // moves R and the estimate of the blocks from the next but one.
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      block = next_whole_block() + 3;
      first = align_adc + 128 * (block - 1);
      while (adc_i.size() < first) begin
        @(adc_event);
      end

      // R(n) and W from the model, with T1(n) still to come
      model_upto(128 * (block - 1) - 1);
      if (adc_i.size() > first) begin
        fail("the first sample of the T1 that the error case sets up has already been sent");
      end
      probe = new(default_params());
      for (int i = 0; i < 256; i++) begin
        index = 128 * (block - 1) - HIST_LAG - set.bulk_delay + i;
        frame[i] = widen(model.y_re[index], model.y_im[index]);
      end
      probe.transform(frame, 1'b0, spectrum);
      position = bit_reverse8(ERROR_BIN);
      reference = spectrum[position];
      weight = model.coef[ERROR_BIN];
      estimate_re = rnd(weight.re * reference.re - weight.im * reference.im, COEF_FRACTION);
      estimate_im = rnd(weight.re * reference.im + weight.im * reference.re, COEF_FRACTION);

      // the carrier that gives the wanted X(n), checked on the samples that the ADC will send
      for (int offset = 0; offset < 16 && !found; offset++) begin
        if (imaginary) begin
          target_re = estimate_re;
          target_im = estimate_im + RAIL_MAX + 1 + offset;
          if (target_im > RAIL_MAX) begin
            continue;
          end
        end else begin
          target_re = estimate_re - RAIL_MAX - 17 + offset;
          target_im = estimate_im;
          if (target_re[4] || target_re < -RAIL_MAX - 1) begin
            continue;
          end
        end
        amplitude = $sqrt(real'(target_re * target_re + target_im * target_im)) / 16.0;
        phase = $atan2(real'(target_im), real'(target_re));
        for (int i = 0; i < 256; i++) begin
          index = ((ERROR_BIN * (first + i - align_adc)) % 256);
          frame[i] = widen(round_to_int(amplitude * $cos(2.0 * PI * real'(index) / 256.0 + phase)),
                           round_to_int(amplitude * $sin(2.0 * PI * real'(index) / 256.0 + phase)));
        end
        clamps = probe.engine_clamps;
        probe.transform(frame, 1'b0, spectrum);
        received = spectrum[position];
        error_re = received.re - estimate_re;
        error_im = received.im - estimate_im;
        if (imaginary) begin
          found = error_im > RAIL_MAX && error_im <= RAIL_MAX + 16 && error_re >= -RAIL_MAX - 1 && error_re <= RAIL_MAX
                  && probe.engine_clamps == clamps;
        end else begin
          found = !received.re[4] && error_re >= -RAIL_MAX - 17 && error_re < -RAIL_MAX - 1;
        end
      end
      if (!found) begin
        $display("error near the rail: no X(%0d) fits the estimate (%0d, %0d)", block, estimate_re, estimate_im);
        carrier_amplitude *= 1.06;
      end
    end
    if (!found) begin
      fail($sformatf("no carrier puts the error of bin %0d next to the rail in four blocks", ERROR_BIN));
    end
    $display("error near the rail: W (%0d, %0d), R (%0d, %0d), X (%0d, %0d), error (%0d, %0d)", weight.re, weight.im,
             reference.re, reference.im, received.re, received.im, error_re, error_im);
    carrier_amplitude = amplitude;
    carrier_phase = phase;
    while (adc_i.size() < first + 256) begin
      @(adc_event);
    end
    carrier_amplitude = 0.0;
    read_saturation_at(block_start_estimate(block + 1) + 150.0 * core_period, only(SAT_CANCEL),
                       imaginary ? "error 1 to 16 above the rail on the imaginary rail" : "error 1 to 16 below the rail",
                       only(SAT_REF));
  endtask

  // Impulses of the halving stage case, from the T1 frame's first sample. At 14 bits the two
  // impulses reach no more than about 16,370 at stage 6, and with channel 0 on the lower half of the
  // band the samples beside them add the rest: channel 0 at GAIN0 = 1023 and channel 1 on the
  // upper half at GAIN1 = 510 give the difference 16,381, and GAIN1 = 509 gives 16,383.
  task automatic halving_pulses(int first);
    if (W == 12) begin
      add_pulse(first + 64, 512, 0);
      add_pulse(first + 192, 512, 0);
    end else begin
      add_pulse(first + 63, 0, -2044);
      add_pulse(first + 64, 1864, 0);
      add_pulse(first + 65, 0, 2047);
      add_pulse(first + 128, -14, 0);
      add_pulse(first + 191, 0, -2048);
      add_pulse(first + 192, 1864, 0);
      add_pulse(first + 193, 0, 2045);
    end
  endtask

  // samples r + 16 n of the stage 4 case at 14 bits
  localparam int STAGE4_RE[16] = '{-18, 1002, -1, 1023, -8, 1034, 25, 988, -10, 1034, -22, 1014, 31, 1029, -3, 1075};
  localparam int STAGE4_IM[16] = '{2, -6, 1, -1, 0, -4, 3, -3, 0, -1, 0, -2, 1, 0, 8, 1};

  // Clamps at the edge of a rail. A carrier of 132.6 LSB at 225 degrees in bin 224 gives X =
  // (-1504, -1504), and DELAY0 = 1 turns it by 45 degrees to (0, -2127), so the ramp product
  // clamps below the rail minimum on the imaginary rail and nowhere else. At 135 degrees the same
  // carrier gives (-2127, 0), which clamps the real rail alone. Then two impulses of 512 LSB at
  // positions 64 and 192 of one T1 give bins of +-64 on the even bins, and channel 0 at GAIN0 =
  // 1023 with bins 0 to 11 in channel 1 at GAIN1 = 1008 makes the halving BF2I stage of stage
  // pair 3 in T3 see the difference 4093, which rounds to 2047 and does not clamp. With bins 0
  // and 1 in channel 1 at GAIN1 = 964 the same stage sees 2047 - (-2048) = 4095 on the real
  // rail, the one difference that clamps when halved, and nothing else of that T3 clamps. Last
  // comes an error just below the rail.
  task automatic run_saturation_edges();
    params_t set;
    int block;
    int first;
    watchdog_ns = $realtime + 900000.0;
    lower_channel.level = 1.0;
    upper_channel.level = 1.0;
    pattern_on = 1'b0;
    carrier_amplitude = 0.0;
    start_quiet();

    // ramp product below the rail
    set = active;
    set.delay0 = 1;
    commit(set);
    start_carrier(224, 132.6 * HEADROOM, 1.25 * PI);
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block + 1) + 150.0 * core_period, only(SAT_CANCEL),
                       "ramp product below the rail", only(SAT_REF));
    carrier_amplitude = 0.0;
    block = next_whole_block() + 1;
    clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, only(SAT_CANCEL));
    read_saturation_at($realtime, '0, "right after the clear", only(SAT_REF));

    // real rail of the ramp product below the rail
    start_carrier(224, 132.6 * HEADROOM, 0.75 * PI);
    block = next_whole_block();
    read_saturation_at(block_start_estimate(block + 1) + 150.0 * core_period, only(SAT_CANCEL),
                       "real rail of the ramp product below the rail", only(SAT_REF));
    carrier_amplitude = 0.0;

    // halving stage short of its clamp, with CANCEL_SAT still set from the ramp
    set.delay0 = 0;
    if (W == 12) begin
      set.first_bin0 = 12;
      set.gain0 = 1023;
      set.first_bin1 = 0;
      set.last_bin1 = 11;
      set.gain1 = 1008;
    end else begin
      set.first_bin0 = 0;
      set.last_bin0 = 127;
      set.gain0 = 1023;
      set.first_bin1 = 128;
      set.last_bin1 = 255;
      set.gain1 = 510;
    end
    commit(set);
    block = next_whole_block() + 1;
    halving_pulses(align_adc + 128 * (block - 1));
    read_saturation_at(block_start_estimate(block + 1) + 805.0 * core_period, only(SAT_CANCEL) | WIDE_OUT_SAT,
                       $sformatf("difference %0d in a halving stage of T3", 2 * RAIL_MAX - 1), only(SAT_REF));

    // The difference 2^W - 1 in the same stage. The T3 of the block before, which holds the second
    // impulse alone, clamps elsewhere, so INV_SAT is cleared between the two transforms.
    if (W == 12) begin
      set.first_bin0 = 2;
      set.last_bin1 = 1;
      set.gain1 = 964;
    end else begin
      set.gain1 = 509;
    end
    commit(set);
    block = next_whole_block() + 1;
    halving_pulses(align_adc + 128 * (block - 1));
    clear_saturation_at(block_start_estimate(block + 1) + 100.0 * core_period, only(SAT_INV));
    read_saturation_at(block_start_estimate(block + 1) + 805.0 * core_period,
                       only(SAT_CANCEL) | only(SAT_INV) | WIDE_OUT_SAT,
                       $sformatf("difference %0d in a halving stage of T3", 2 * RAIL_MAX + 1), only(SAT_REF));

    // Clamps of T3 in stage pair 2, where the engine works on 16-word groups. Samples r + 16 n of a
    // T1, and no others, reach one group, and every bin in channel 0 makes T3 return them. With r
    // = 1 that is group 8, at stream positions 128 to 143, which a flag that looked at the first
    // group alone would miss. Pulses of 257 LSB at the odd n and GAIN0 = 1020 give stage 4, the
    // halving BF2I, the difference 2047 - (-2048) = 4095 on the real rail. Pulses of 266 LSB at n =
    // 1 mod 4 and -96 LSB at n = 3 mod 4 with GAIN0 = 1023 clamp stage 5, the BF2II that does not
    // halve, and nothing else. Neither T3 next to them clamps. At 14 bits the words of stage 3
    // must be exactly 8191 and -8192, which takes every sample r + 16 n of its own value.
    set.first_bin0 = 0;
    set.last_bin0 = 255;
    set.gain0 = (W == 12) ? 1020 : 1023;
    commit(set);
    block = next_whole_block() + 1;
    first = align_adc + 128 * (block - 1);
    for (int n = 0; n < 16; n++) begin
      if (W == 12 && n % 2 == 1) begin
        add_pulse(first + 1 + 16 * n, 257, 0);
      end else if (W > 12) begin
        add_pulse(first + 1 + 16 * n, STAGE4_RE[n], STAGE4_IM[n]);
      end
    end
    clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, only(SAT_INV));
    read_saturation_at(block_start_estimate(block + 1) + 805.0 * core_period,
                       only(SAT_CANCEL) | only(SAT_INV) | WIDE_OUT_SAT,
                       $sformatf("difference %0d in stage 4 of T3", 2 * RAIL_MAX + 1), only(SAT_REF));
    set.gain0 = 1023;
    commit(set);
    block = next_whole_block() + 1;
    first = align_adc + 128 * (block - 1);
    for (int n = 1; n < 16; n += 2) begin
      add_pulse(first + 1 + 16 * n, HEADROOM * ((n % 4 == 1) ? 266 : -96), 0);
    end
    clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, only(SAT_INV));
    read_saturation_at(block_start_estimate(block + 1) + 805.0 * core_period,
                       only(SAT_CANCEL) | only(SAT_INV) | WIDE_OUT_SAT, "stage 5 of T3 clamps at positions 128 to 143",
                       only(SAT_REF));

    // error next to the rail
    error_near_rail();
    wait_compared(128 * (next_whole_block() + 2));
  endtask

  // A commit taken by block 8,195, past the first block number with bit 13 set. Blocks come every
  // 836 core cycles at 35.2 MHz, so the run simulates about 6.9 million core cycles, which take
  // longer than the twelve runs of the sign-off may take together, and it is not one of them. The
  // output is compared with the model for the first four blocks only, and no STATUS read asks the
  // model for the blocks after them.
  localparam int HIGH_BLOCK = 8195;

  task automatic run_high_block_number();
    logic [15:0] applied;
    logic [15:0] count;
    real commit_edge;
    real lead;
    watchdog_ns = real'(HIGH_BLOCK + 20) * 256.0 * rx_period;
    start_traffic();
    wait_aligned(0);
    wait_compared(128 * 4);
    judge_stop_epoch = 0;
    judge_stop_from = $realtime;

    // the start of the block is estimated from its own samples, as the rx_clk edges drift from
    // an estimate made a million samples before
    while (adc_i.size() < align_adc + 128 * HIGH_BLOCK) begin
      @(adc_event);
    end
    commit_edge = block_start_estimate(HIGH_BLOCK) - 2000.0;
    wait_until(commit_edge - 3150.0);
    spi_write(REG_COMMIT, 16'h0001);
    lead = block_start_estimate(HIGH_BLOCK) - spi_last_edge;
    wait_until(block_start_estimate(HIGH_BLOCK + 1) + 500.0);
    spi_read(REG_APPLIED_BLOCK, applied);
    spi_read(REG_BLOCK_COUNT, count);
    $display("high block number: commit %.1f ns before the start of block %0d, APPLIED_BLOCK %0d, BLOCK_COUNT %0d",
             lead, HIGH_BLOCK, applied, count);
    if (applied != 16'(HIGH_BLOCK)) begin
      fail($sformatf("APPLIED_BLOCK %0d after a commit %.1f ns before the start of block %0d", applied, lead, HIGH_BLOCK));
    end
    if (count < 16'(HIGH_BLOCK + 2) || count > 16'(HIGH_BLOCK + 3)) begin
      fail($sformatf("BLOCK_COUNT %0d after the start of block %0d", count, HIGH_BLOCK + 1));
    end
  endtask


  // ----------------------------------------------------------------------------
  // cancellation of a weak echo

  // White Gaussian noise of 100 LSB rms per rail over the whole band, and an echo of the DAC output
  // echo_lag samples after the DAC pins. One commit sets BULK_DELAY = D0 + A - 352 - 4 (Maewo-OCR
  // integration notes, section Bulk delay) and STEP 128 on both channels. After 500 blocks the DAC
  // output less the model's output for the same input without the echo must lie 10 dB or more
  // below the echo at the ADC pins, over the last six blocks. The run is too long for the sign-off.
  localparam int ECHO_BLOCKS = 500;
  localparam real ECHO_NOISE_RMS = 100.0;
  localparam real ECHO_RESIDUAL_LIMIT_DB = -10.0;

  task automatic run_echo_step128();
    params_t set;
    ocr_model clean;
    int index;
    int loop;
    int last;
    int sample;
    int j;
    real error;
    real echo_power;
    real residual_db;
    void'($value$plusargs("echo_lag=%d", echo_lag));
    watchdog_ns = real'(ECHO_BLOCKS + 40) * 256.0 * rx_period;
    lower_channel.level = 0.0;
    upper_channel.level = 0.0;
    white_rms = ECHO_NOISE_RMS;
    start_traffic();
    wait_aligned(0);

    // D0 in samples as start_feedback counts it
    index = adc_i.size() - 1;
    loop = (index - align_adc) - (adc_dac_count[index] - 1 - align_dac);
    set = default_params();
    set.step0 = 128;
    set.step1 = 128;
    set.bulk_delay = loop + echo_lag - HIST_LAG - 4;
    $display("echo: D0 %0d samples, echo %0d samples after the DAC pins, BULK_DELAY %0d", loop, echo_lag, set.bulk_delay);
    if (set.bulk_delay < 0 || set.bulk_delay > BULK_MAX) begin
      fail($sformatf("an echo %0d samples after the DAC pins needs BULK_DELAY %0d, outside 0 to %0d", echo_lag,
                     set.bulk_delay, BULK_MAX));
      return;
    end
    commit(set);
    echo_on = 1'b1;
    last = last_applied + ECHO_BLOCKS - 1;
    wait_compared(128 * (last + 1));

    // the same input without the echo
    clean = new_model(0);
    sample = align_adc;
    while (clean.outputs_ready() < 128 * (last + 1)) begin
      while (!clean.block_ready()) begin
        clean.push_x(saturate12(round_to_int(wanted_re[sample])), saturate12(round_to_int(wanted_im[sample])));
        sample++;
      end
      clean.run_block();
    end

    error = 0.0;
    echo_power = 0.0;
    for (int n = last - 5; n <= last; n++) begin
      for (int i = 0; i < 128; i++) begin
        j = 128 * n + i;
        error += (dac_re[align_dac + j] - clean.y_re[j]) ** 2 + (dac_im[align_dac + j] - clean.y_im[j]) ** 2;
        echo_power += echo_re[align_adc + j] ** 2 + echo_im[align_adc + j] ** 2;
      end
    end
    residual_db = decibel(error / echo_power);
    $display("echo: residual %.1f dB against the echo at the ADC pins in blocks %0d..%0d, %0d blocks after the commit",
             residual_db, last - 5, last, ECHO_BLOCKS);
    $display("FIGURE echo_residual_db_lag_%0d %.1f", echo_lag, residual_db);
    if (residual_db > ECHO_RESIDUAL_LIMIT_DB) begin
      fail($sformatf("residual echo %.1f dB, not %.0f dB or lower, with the echo %0d samples after the DAC pins", residual_db,
                     ECHO_RESIDUAL_LIMIT_DB, echo_lag));
    end
  endtask

  // ----------------------------------------------------------------------------
  // headroom of a rail wider than 12 bits

  // Noise level of band-limited noise in both default channels, rms per rail (Maewo-OCR
  // specification, sections Signal level and Derivative maewo_ocr14). At 14 bits the ADC's clip
  // sets it, and the transform behind it clamps nothing until about -5 dBFS.
  localparam real NOISE_LIMIT_DBFS = (W == 14) ? -14.0 : -18.0;
  localparam real OLD_CARRIER_LIMIT_DBFS = -24.1;
  localparam real OLD_NOISE_LIMIT_DBFS = -18.0;

  // both default channels, 6 MHz each, at the given rms per rail together
  function automatic void start_noise(real dbfs);
    real rms;
    rms = 2048.0 * $pow(10.0, dbfs / 20.0);
    lower_channel = new(-3.0 / 16.0, 3.0 / 16.0, rms / $sqrt(2.0));
    upper_channel = new(3.0 / 16.0, 3.0 / 16.0, rms / $sqrt(2.0));
    carrier_amplitude = 0.0;
  endfunction

  function automatic void default_noise();
    lower_channel = new(-3.0 / 16.0, 2.0 / 16.0, 100.0);
    upper_channel = new(3.0 / 16.0, 2.0 / 16.0, 100.0);
  endfunction

  // A carrier 3 dB under the level, 9 dB over the 12-bit one, at the worst phase, and then noise
  // 2 dB under the noise level and 3 dB over the 12-bit one. Neither may clamp anything, and
  // neither may clip at the ADC. T1 bins beyond 12 bits at odd stream positions must not set
  // OUT_SAT, which counts only T3.
  task automatic run_headroom_under();
    int block;
    int clipped;
    longint largest;
    watchdog_ns = $realtime + 600000.0;
    lower_channel.level = 1.0;
    upper_channel.level = 1.0;
    carrier_amplitude = 0.0;
    start_quiet();
    clipped = adc_clipped;
    start_carrier(CARRIER_BIN, carrier_at(-3.0), 0.0);
    block = next_whole_block();
    for (int n = block; n < block + 6; n++) begin
      read_saturation_at(block_start_estimate(n) + 545.0 * core_period, '0, "carrier 3 dB under the level");
    end
    wait_compared(128 * (block + 6));
    largest = model.received_peak;
    $display("headroom: carrier of %.1f LSB (%.1f dB over the 12-bit level), largest received bin rail %0d",
             carrier_amplitude, CARRIER_LIMIT_DBFS - 3.0 - OLD_CARRIER_LIMIT_DBFS, largest);
    if (largest < 2 * 2047 || largest > RAIL_MAX) begin
      fail($sformatf("the carrier 3 dB under the level gives a largest bin rail of %0d, not 2 * 2047 to %0d", largest,
                     RAIL_MAX));
    end

    start_noise(NOISE_LIMIT_DBFS - 1.0);
    block = next_whole_block() + 1;
    for (int n = block; n < block + 8; n++) begin
      read_saturation_at(block_start_estimate(n) + 545.0 * core_period, '0, "noise 1 dB under the level");
    end
    wait_compared(128 * (block + 8));
    $display("headroom: noise at %.1f dBFS rms (%.1f dB over the 12-bit level), %0d ADC samples clipped",
             NOISE_LIMIT_DBFS - 1.0, NOISE_LIMIT_DBFS - 1.0 - OLD_NOISE_LIMIT_DBFS, adc_clipped - clipped);
    if (adc_clipped != clipped) begin
      fail($sformatf("%0d ADC samples clipped under the noise level", adc_clipped - clipped));
    end
    default_noise();
  endtask

  // Noise 3 dB over the level clips at the ADC, which no bit records, and the transform clamps
  // nothing. The kept output of the clipped samples may leave 12 bits, so OUT_SAT is left to the
  // model there. Then a carrier 1 dB over its level sets RX_SAT alone.
  task automatic run_over_level();
    int block;
    int clipped;
    watchdog_ns = $realtime + 600000.0;
    lower_channel.level = 1.0;
    upper_channel.level = 1.0;
    carrier_amplitude = 0.0;
    start_quiet();
    clipped = adc_clipped;
    start_noise(NOISE_LIMIT_DBFS + 4.0);
    block = next_whole_block() + 1;
    for (int n = block; n < block + 8; n++) begin
      read_saturation_at(block_start_estimate(n) + 545.0 * core_period, '0, "noise 4 dB over the level", only(SAT_OUT));
    end
    wait_compared(128 * (block + 8));
    $display("over the level: noise at %.1f dBFS rms, %0d ADC samples clipped, largest received bin rail %0d",
             NOISE_LIMIT_DBFS + 4.0, adc_clipped - clipped, model.received_peak);
    if (adc_clipped == clipped) begin
      fail("noise 4 dB over the level clipped no ADC sample");
    end
    default_noise();

    start_carrier(CARRIER_BIN, carrier_at(1.0), 0.0);
    block = next_whole_block() + 4;
    clear_saturation_at(block_start_estimate(block - 1) + 600.0 * core_period, '1);
    read_saturation_at(block_start_estimate(block) + 125.0 * core_period, '0, "just before the carrier's T1 can clamp");
    for (int n = block; n < block + 3; n++) begin
      read_saturation_at(block_start_estimate(n) + 545.0 * core_period, only(SAT_RX), "carrier 1 dB over the level");
    end
  endtask

  // The inverse output word at kept position m of one block whose T1 holds a single sample there,
  // with zero coefficients, as the model computes it before the clamp to 12 bits
  function automatic longint output_word(params_t set, int m, bit imaginary, int amplitude);
    ocr_model probe;
    cplx_t frame[256];
    cplx_t received[256];
    cplx_t cleaned[256];
    cplx_t result[256];
    probe = new(set);
    for (int i = 0; i < 256; i++) begin
      frame[i] = cplx(0, 0);
    end
    frame[128 + m] = imaginary ? cplx(0, amplitude) : cplx(amplitude, 0);
    probe.transform(frame, 1'b0, received);
    for (int p = 0; p < 256; p++) begin
      cleaned[bit_reverse8(p)] = probe.cancel_bin(bit_reverse8(p), received[p], cplx(0, 0), set);
    end
    probe.transform(cleaned, 1'b1, result);
    return imaginary ? result[bit_reverse8(128 + m)].im : result[bit_reverse8(128 + m)].re;
  endfunction

  // The gain steps the word by about four per LSB of the sample, so the largest GAIN0 from 1023
  // down and the sample that give exactly the value are searched together.
  function automatic params_t output_impulse(params_t set, int m, bit imaginary, int value, output int amplitude);
    for (int gain = 1023; gain > 960; gain--) begin
      set.gain0 = gain;
      for (int offset = -2; offset <= 2; offset++) begin
        amplitude = value * 256 / gain + offset;
        if (output_word(set, m, imaginary, amplitude) == value) begin
          return set;
        end
      end
    end
    fail($sformatf("no sample and gain give the output word %0d at kept position %0d", value, m));
    return set;
  endfunction

  // The output clamp at its edges: kept words of exactly 2047 and -2048 pass, and 2048 and -2049
  // set OUT_SAT, on either rail. Channel 0 takes every bin at a GAIN0 near 1023 with STEP 0, so
  // one sample of about 512 LSB comes back four times larger and nothing else clamps. A word beyond
  // 12 bits at a position that is not kept, where the next block's T3 returns the same sample,
  // must not set the bit. Last, noise of -20 dBFS at GAIN 1023 leaves 12 bits now and then, and
  // the DAC must carry the clamped samples that the model gives.
  task automatic run_output_clamp();
    params_t set;
    int block;
    int edge_values[4] = '{2047, -2048, 2048, -2049};
    int amplitude;
    int clamps;
    watchdog_ns = $realtime + 800000.0;
    lower_channel.level = 1.0;
    upper_channel.level = 1.0;
    carrier_amplitude = 0.0;
    start_quiet();
    set = active;
    set.first_bin0 = 0;
    set.last_bin0 = 255;
    for (int c = 0; c < 4; c++) begin
      set = output_impulse(set, 40 + 16 * c, c % 2 == 1, edge_values[c], amplitude);
      commit(set);
      block = next_whole_block() + 1;
      if (c % 2 == 1) begin
        add_pulse(align_adc + 128 * block + 40 + 16 * c, 0, amplitude);
      end else begin
        add_pulse(align_adc + 128 * block + 40 + 16 * c, amplitude, 0);
      end
      clear_saturation_at(block_start_estimate(block) + 200.0 * core_period, '1);
      $display("output clamp: a sample of %0d LSB on the %s rail at GAIN0 %0d returns the kept word %0d", amplitude,
               (c % 2 == 1) ? "imaginary" : "real", set.gain0, edge_values[c]);
      read_saturation_at(block_start_estimate(block + 1) + 805.0 * core_period, (c >= 2) ? only(SAT_OUT) : '0,
                         $sformatf("kept output word %0d", edge_values[c]));
    end

    // the same sample again in the first half of the next T3
    set = output_impulse(set, 100, 1'b0, 2300, amplitude);
    commit(set);
    block = next_whole_block() + 1;
    add_pulse(align_adc + 128 * block + 100, amplitude, 0);
    read_saturation_at(block_start_estimate(block + 1) + 805.0 * core_period, only(SAT_OUT), "kept output word 2300");
    clear_saturation_at(block_start_estimate(block + 2) + 200.0 * core_period, '1);
    read_saturation_at(block_start_estimate(block + 2) + 805.0 * core_period, '0, "output word 2300 not kept");

    // noise
    set.gain0 = 1023;
    set.gain1 = 1023;
    commit(set);
    clamps = model.output_clamps;
    start_noise(-20.0);
    block = next_whole_block() + 1;
    for (int n = block + 1; n < block + 9; n++) begin
      read_saturation_at(block_start_estimate(n) + 805.0 * core_period, '0, "noise at GAIN 1023", only(SAT_OUT));
    end
    wait_compared(128 * (block + 9));
    $display("output clamp: %0d kept samples clamped to 12 bits on noise at GAIN 1023", model.output_clamps - clamps);
    if (model.output_clamps == clamps) begin
      fail("no kept sample left 12 bits on noise at GAIN 1023");
    end    default_noise();
  endtask

  // the cases of a rail wider than 12 bits, each from rst_n
  task automatic run_headroom();
    if (W == 12) begin
      fail("the headroom cases need a rail wider than 12 bits");
    end
    run_headroom_under();
    run_over_level();
    run_output_clamp();
  endtask

  // The saturation cases run as one bench run, since the sign-off takes at most twelve.
  // Each starts with rst_n and its own watchdog.
  task automatic run_saturation();
    run_saturation_under();
    run_saturation_over();
    run_saturation_resets();
    run_saturation_kinds();
    run_saturation_edges();
    if (W > 12) begin
      run_headroom();
    end
  endtask

  initial begin
    mbist_model_pkg::fault_t no_faults[$];
    #1.0;
    shadow = default_params();
    active = default_params();
    test_outcome = mbist_model_pkg::run_test(no_faults);
    if (test_outcome.status != 16'h0002 || test_outcome.result != 16'h0000) begin
      fail($sformatf("the self-test model gives MBIST_STATUS 0x%04h and MBIST_RESULT 0x%04h for fault-free macros",
                     test_outcome.status, test_outcome.result));
    end
    if (W != 12 && W != 14) begin
      fail($sformatf("the specification states saturation levels for W = 12 and 14 only, not %0d", W));
    end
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
      "saturation_under": run_saturation_under();
      "saturation_over": run_saturation_over();
      "saturation_resets": run_saturation_resets();
      "saturation_kinds": run_saturation_kinds();
      "saturation_edges": run_saturation_edges();
      "saturation": run_saturation();
      "headroom": run_headroom();
      "headroom_under": run_headroom_under();
      "over_level": run_over_level();
      "output_clamp": run_output_clamp();
      "high_block_number": run_high_block_number();
      "echo_step128": run_echo_step128();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
