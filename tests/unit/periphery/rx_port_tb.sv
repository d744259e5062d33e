// Unit testbench of rx_port: lane format both ways, DAC start level, gapless reads, underflow
`timescale 1ns / 1ps

module rx_port_tb;

  localparam real RX_HALF = 15.625;
  localparam real CORE_HALF = 4.348;
  localparam int SAMPLES = 48;
  localparam int FIRST_BAD = 5;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst_n = 1'b1;
  logic core_rst_n = 1'b1;

  always #(RX_HALF) rx_clk = ~rx_clk;
  always #(CORE_HALF) core_clk = ~core_clk;

  logic [5:0]  adc_lanes = '0;
  logic        adc_frame = 1'b0;
  logic [5:0]  dac_lanes;
  logic        dac_frame;
  logic        dac_clk;
  logic        rx_enable = 1'b0;
  logic        rx_active;
  logic        fence = 1'b0;
  logic        core_fifo_clear = 1'b0;
  logic        adc_empty;
  logic        adc_pop;
  logic [23:0] adc_sample;
  logic        dac_full;
  logic        dac_push = 1'b0;
  logic [23:0] dac_sample = '0;
  logic        dac_underflow;
  logic        adc_overflow;

  rx_port dut (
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

  int errors = 0;
  logic bad_input = 1'b0;

  // stimulus samples, never all zero so that a zero sample is recognized
  logic [23:0] sent [SAMPLES];
  logic [23:0] popped [$];
  logic [23:0] pushed [$];
  logic [23:0] received [$];
  realtime     second_push_time = 0;
  realtime     first_dac_time = 0;
  int          underflow_count = 0;
  int          overflow_count = 0;
  logic        adc_done = 1'b0;

  // ADC source: each lane changes 3.0 ns after each rx_clk edge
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
    logic [23:0] wire_value;

    wait (rx_active);
    repeat (6) @(posedge rx_clk);
    for (int n = 0; n < SAMPLES; n++) begin
      wire_value = sent[n];
      if (bad_input && n == FIRST_BAD) begin
        wire_value[15] = ~wire_value[15];
      end
      drive_cycle(wire_value[23:12], 1'b1);
      drive_cycle(wire_value[11:0], 1'b0);
    end
    drive_cycle(12'd0, 1'b0);
    adc_done = 1'b1;
  end

  // core side: pop every ADC sample and check it
  assign adc_pop = ~adc_empty;

  always @(posedge core_clk) begin
    if (adc_pop) begin
      if (popped.size() >= SAMPLES) begin
        $error("ADC FIFO delivered more samples than were sent");
        errors++;
      end else if (adc_sample !== sent[popped.size()]) begin
        $error("ADC sample %0d is %h, sent %h", popped.size(), adc_sample, sent[popped.size()]);
        errors++;
      end
      popped.push_back(adc_sample);
    end
    if (dac_underflow) begin
      underflow_count++;
    end
    if (adc_overflow) begin
      overflow_count++;
    end
  end

  // core side: loop the samples back into the DAC FIFO. The second push is
  // held for 2 us to show that one sample alone does not start playback.
  // Pushes change 0.1 ns after the clock edge: Verilator lets the FIFO's
  // pointer see a write made by this process at the same edge, while the
  // gated word clock sees it one edge later.
  initial begin : dac_pusher
    int next;

    next = 0;
    wait (popped.size() >= 1);
    @(posedge core_clk) #0.1;
    dac_sample <= popped[0];
    dac_push <= 1'b1;
    @(posedge core_clk) #0.1;
    dac_push <= 1'b0;
    pushed.push_back(popped[0]);
    next = 1;
    #2000;
    second_push_time = $realtime;
    while (next < SAMPLES) begin
      @(posedge core_clk) #0.1;
      if (next < popped.size() && !dac_full) begin
        dac_sample <= popped[next];
        dac_push <= 1'b1;
        pushed.push_back(popped[next]);
        next++;
      end else begin
        dac_push <= 1'b0;
      end
    end
    @(posedge core_clk) #0.1;
    dac_push <= 1'b0;
  end

  // DAC monitor: dac_clk must follow rx_clk, and the lanes are read in the
  // middle of each half cycle
  logic [5:0]  high_bits;
  logic        high_frame;
  logic [11:0] i_value;
  logic        have_i = 1'b0;
  int          cycle_count = 0;

  always @(posedge rx_clk) begin
    #8.0;
    if (rx_rst_n && dac_clk !== 1'b1) begin
      $error("dac_clk is not high after a rising rx_clk edge");
      errors++;
    end
    high_bits = dac_lanes;
    high_frame = dac_frame;
  end

  always @(negedge rx_clk) begin : dac_low_half
    logic [11:0] rail;

    #8.0;
    if (rx_rst_n && dac_clk !== 1'b0) begin
      $error("dac_clk is not low after a falling rx_clk edge");
      errors++;
    end
    if (rx_active) begin
      cycle_count++;
      rail = {high_bits, dac_lanes};
      if (dac_frame !== high_frame) begin
        $error("dac_frame changes inside a lane cycle");
        errors++;
      end
      if (high_frame) begin
        if (have_i) begin
          $error("two I cycles in a row on the DAC lanes");
          errors++;
        end
        i_value = rail;
        have_i = 1'b1;
      end else begin
        if (!have_i && cycle_count > 4) begin
          $error("two Q cycles in a row on the DAC lanes");
          errors++;
        end
        if (have_i) begin
          received.push_back({i_value, rail});
          if ({i_value, rail} != 24'd0 && first_dac_time == 0) begin
            first_dac_time = $realtime;
          end
        end
        have_i = 1'b0;
      end
    end
  end

  // sequence and final checks
  initial begin : control
    int start;
    int count;

    if ($test$plusargs("bad_input")) begin
      bad_input = 1'b1;
    end
    for (int n = 0; n < SAMPLES; n++) begin
      sent[n] = {$urandom_range(4095, 1), 12'($urandom)};
    end

    #50;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    @(posedge rx_clk);
    rx_rst_n = 1'b1;
    @(posedge core_clk);
    rx_enable <= 1'b1;

    wait (adc_done);
    #6000;

    if (popped.size() != SAMPLES) begin
      $error("core side popped %0d samples, %0d were sent", popped.size(), SAMPLES);
      errors++;
    end

    // zero samples, then every pushed sample without a gap, then zero samples
    start = 0;
    while (start < received.size() && received[start] == 24'd0) begin
      start++;
    end
    count = 0;
    while (count < pushed.size() && start + count < received.size()) begin
      if (received[start + count] != pushed[count]) begin
        $error("DAC sample %0d is %h, pushed %h", count, received[start + count], pushed[count]);
        errors++;
      end
      count++;
    end
    if (count != SAMPLES) begin
      $error("DAC sent %0d of %0d samples", count, SAMPLES);
      errors++;
    end
    for (int n = start + count; n < received.size(); n++) begin
      if (received[n] != 24'd0) begin
        $error("DAC sample %h after the end of the stream", received[n]);
        errors++;
      end
    end
    if (start < 8) begin
      $error("only %0d zero samples before playback", start);
      errors++;
    end

    // start level of two samples
    if (first_dac_time <= second_push_time) begin
      $error("playback started at %0t with one sample in the FIFO", first_dac_time);
      errors++;
    end
    if (first_dac_time > second_push_time + 500) begin
      $error("playback started late at %0t", first_dac_time);
      errors++;
    end

    // underflow only once the stream ends
    if (underflow_count == 0) begin
      $error("no DAC underflow event after the stream ended");
      errors++;
    end
    if (overflow_count != 0) begin
      $error("%0d ADC overflow events", overflow_count);
      errors++;
    end

    $display("rx_port_tb: %0d samples looped back, %0d zero samples before playback, %0d underflow events",
             count, start, underflow_count);
    if (errors != 0) begin
      $fatal(1, "rx_port_tb FAIL with %0d errors", errors);
    end
    $display("rx_port_tb PASS");
    $finish;
  end

endmodule
