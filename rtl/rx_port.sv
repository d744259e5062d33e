// ADC and DAC ports in the rx_clk domain, with both asynchronous FIFOs
//
// Every ADC lane is captured on both rx_clk edges, and two lane cycles (I
// with frame high, then Q with frame low) make one sample that is written
// into the ADC FIFO. The DAC side starts reading its FIFO once two samples
// are in it, then reads one sample every two rx_clk cycles and launches it
// on both edges through XOR pairs, sending zero samples when it has nothing
// to send and waiting for two samples again after an underflow. A fence from
// the register file stops both directions, clears the rx side pointers and
// turns the DAC lanes off at a sample boundary.
module rx_port (
  // rx_clk domain
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [5:0]  adc_lanes,
  input  logic        adc_frame,
  output logic [5:0]  dac_lanes,
  output logic        dac_frame,
  output logic        dac_clk_out,

  // fence handshake
  input  logic        rx_enable,
  output logic        rx_active,

  // core_clk domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fence,
  input  logic        core_fifo_clear,
  output logic        adc_empty,
  input  logic        adc_pop,
  output logic [23:0] adc_sample,
  output logic        dac_full,
  input  logic        dac_push,
  input  logic [23:0] dac_sample,
  output logic        dac_underflow,
  output logic        adc_overflow,

  // scan
  input  logic        test_enable
);

  logic rx_clk_n;

  clock_inverter u_clock_inverter (
    .clk(rx_clk),
    .clk_n(rx_clk_n)
  );

  // fence handshake
  logic rx_running;

  sync_2ff u_enable_sync (
    .clk(rx_clk),
    .rst_n(rx_rst_n),
    .d(rx_enable),
    .q(rx_running)
  );

  // ADC capture
  logic [5:0] adc_rise;
  logic [5:0] adc_fall;
  logic       frame_rise;
  logic       frame_fall;

  ddr_in u_adc_lane0 (
    .rx_clk(rx_clk),
    .lane(adc_lanes[0]),
    .rise_q(adc_rise[0]),
    .fall_q(adc_fall[0])
  );

  ddr_in u_adc_lane1 (
    .rx_clk(rx_clk),
    .lane(adc_lanes[1]),
    .rise_q(adc_rise[1]),
    .fall_q(adc_fall[1])
  );

  ddr_in u_adc_lane2 (
    .rx_clk(rx_clk),
    .lane(adc_lanes[2]),
    .rise_q(adc_rise[2]),
    .fall_q(adc_fall[2])
  );

  ddr_in u_adc_lane3 (
    .rx_clk(rx_clk),
    .lane(adc_lanes[3]),
    .rise_q(adc_rise[3]),
    .fall_q(adc_fall[3])
  );

  ddr_in u_adc_lane4 (
    .rx_clk(rx_clk),
    .lane(adc_lanes[4]),
    .rise_q(adc_rise[4]),
    .fall_q(adc_fall[4])
  );

  ddr_in u_adc_lane5 (
    .rx_clk(rx_clk),
    .lane(adc_lanes[5]),
    .rise_q(adc_rise[5]),
    .fall_q(adc_fall[5])
  );

  ddr_in u_adc_frame (
    .rx_clk(rx_clk),
    .lane(adc_frame),
    .rise_q(frame_rise),
    .fall_q(frame_fall)
  );

  // sample assembly
  // The falling-edge register holds bits 11..6 of a lane cycle and the next
  // rising-edge register bits 5..0, so the high half is moved onto the rising
  // edge here and the rail is complete one rising edge after the cycle.
  logic [5:0]  rail_high;
  logic        frame_high;
  logic [11:0] rail;
  logic        rail_is_i;
  logic        rail_is_q;
  logic [11:0] i_rail;
  logic        i_valid;
  logic        adc_write;
  logic        adc_full;
  logic        overflow_toggle;

  always_ff @(posedge rx_clk) begin
    rail_high <= adc_fall;
    frame_high <= frame_fall;
  end

  assign rail = {rail_high, adc_rise};

  // A cycle whose frame bits disagree is neither I nor Q and breaks the pair.
  assign rail_is_i = frame_high & frame_rise;
  assign rail_is_q = ~frame_high & ~frame_rise;

  always_ff @(posedge rx_clk) begin
    if (rail_is_i) begin
      i_rail <= rail;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      i_valid <= 1'b0;
    end else begin
      i_valid <= rx_running & rail_is_i;
    end
  end

  assign adc_write = rx_running & i_valid & rail_is_q;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (adc_write & adc_full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // ADC FIFO
  logic adc_fifo_empty;

  async_fifo #(
    .WIDTH(24),
    .DEPTH_LOG2(3)
  ) u_adc_fifo (
    .test_enable(test_enable),
    .write_clk(rx_clk),
    .write_rst_n(rx_rst_n),
    .write_clear(~rx_running),
    .write_enable(adc_write),
    .write_data({i_rail, rail}),
    .write_full(adc_full),
    .read_clk(core_clk),
    .read_rst_n(core_rst_n),
    .read_clear(core_fifo_clear),
    .read_enable(adc_pop & ~fence),
    .read_data(adc_sample),
    .read_empty(adc_fifo_empty),
    .read_level()
  );

  assign adc_empty = adc_fifo_empty | fence;

  // DAC FIFO
  logic        dac_fifo_full;
  logic        dac_read;
  logic [23:0] dac_fifo_data;
  logic        dac_fifo_empty;
  logic [3:0]  dac_level;

  async_fifo #(
    .WIDTH(24),
    .DEPTH_LOG2(3)
  ) u_dac_fifo (
    .test_enable(test_enable),
    .write_clk(core_clk),
    .write_rst_n(core_rst_n),
    .write_clear(core_fifo_clear),
    .write_enable(dac_push & ~fence),
    .write_data(dac_sample),
    .write_full(dac_fifo_full),
    .read_clk(rx_clk),
    .read_rst_n(rx_rst_n),
    .read_clear(~rx_running),
    .read_enable(dac_read),
    .read_data(dac_fifo_data),
    .read_empty(dac_fifo_empty),
    .read_level(dac_level)
  );

  assign dac_full = dac_fifo_full | fence;

  // launch control
  // The launch registers must never see an asynchronous reset, even on
  // their data inputs, so the stop and reset conditions pass a two-register
  // synchronizer without reset first. The lanes are then switched on and
  // off on the falling edge of a Q cycle, so the DAC never sees half a sample.
  logic launch_reset;
  logic launch_stop;
  logic q_next;
  logic lanes_off;

  sync_2ff #(
    .WIDTH(2)
  ) u_launch_sync (
    .clk(rx_clk),
    .rst_n(1'b1),
    .d({~rx_rst_n, ~rx_running}),
    .q({launch_reset, launch_stop})
  );

  always_ff @(posedge rx_clk) begin
    if (launch_reset | lanes_off) begin
      q_next <= 1'b0;
    end else begin
      q_next <= ~q_next;
    end
  end

  always_ff @(posedge rx_clk_n) begin
    if (launch_reset) begin
      lanes_off <= 1'b1;
    end else if (!q_next) begin
      lanes_off <= launch_stop;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_active <= 1'b0;
    end else begin
      rx_active <= rx_running & ~lanes_off;
    end
  end

  // DAC FIFO reads
  logic dac_slot;
  logic dac_start_level;
  logic dac_started;
  logic underflow_toggle;

  assign dac_slot = q_next & rx_running & rx_active;
  assign dac_start_level = (dac_level >= 4'd2);
  assign dac_read = dac_slot & (dac_started | dac_start_level) & ~dac_fifo_empty;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      dac_started <= 1'b0;
    end else if (!rx_running) begin
      dac_started <= 1'b0;
    end else if (dac_slot & dac_start_level) begin
      dac_started <= 1'b1;
    end else if (dac_slot & dac_fifo_empty) begin
      dac_started <= 1'b0;
    end
  end

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      underflow_toggle <= 1'b0;
    end else if (dac_slot & dac_started & dac_fifo_empty) begin
      underflow_toggle <= ~underflow_toggle;
    end
  end

  // DAC sample and lane values
  logic [23:0] dac_word;
  logic [5:0]  rise_bits;
  logic [5:0]  fall_bits;
  logic        frame_bit;

  always_ff @(posedge rx_clk) begin
    if (q_next | lanes_off) begin
      if (dac_read) begin
        dac_word <= dac_fifo_data;
      end else begin
        dac_word <= '0;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (q_next) begin
      fall_bits <= dac_word[5:0];
    end else begin
      fall_bits <= dac_word[17:12];
    end
    frame_bit <= ~q_next;
  end

  assign rise_bits = q_next ? dac_word[11:6] : dac_word[23:18];

  // DAC launch
  // The lanes reach the pins through the same cells as dac_clk plus this
  // chain, which moves their edges from before the forwarded clock edge into
  // the window after it (about 0.36 ns a stage at the slow corner).
  localparam int DAC_LANE_DELAY = 2;

  ddr_out #(
    .DELAY_STAGES(DAC_LANE_DELAY)
  ) u_dac_lane0 (
    .rx_clk(rx_clk),
    .zero(lanes_off),
    .rise_value(rise_bits[0]),
    .fall_value(fall_bits[0]),
    .pin(dac_lanes[0])
  );

  ddr_out #(
    .DELAY_STAGES(DAC_LANE_DELAY)
  ) u_dac_lane1 (
    .rx_clk(rx_clk),
    .zero(lanes_off),
    .rise_value(rise_bits[1]),
    .fall_value(fall_bits[1]),
    .pin(dac_lanes[1])
  );

  ddr_out #(
    .DELAY_STAGES(DAC_LANE_DELAY)
  ) u_dac_lane2 (
    .rx_clk(rx_clk),
    .zero(lanes_off),
    .rise_value(rise_bits[2]),
    .fall_value(fall_bits[2]),
    .pin(dac_lanes[2])
  );

  ddr_out #(
    .DELAY_STAGES(DAC_LANE_DELAY)
  ) u_dac_lane3 (
    .rx_clk(rx_clk),
    .zero(lanes_off),
    .rise_value(rise_bits[3]),
    .fall_value(fall_bits[3]),
    .pin(dac_lanes[3])
  );

  ddr_out #(
    .DELAY_STAGES(DAC_LANE_DELAY)
  ) u_dac_lane4 (
    .rx_clk(rx_clk),
    .zero(lanes_off),
    .rise_value(rise_bits[4]),
    .fall_value(fall_bits[4]),
    .pin(dac_lanes[4])
  );

  ddr_out #(
    .DELAY_STAGES(DAC_LANE_DELAY)
  ) u_dac_lane5 (
    .rx_clk(rx_clk),
    .zero(lanes_off),
    .rise_value(rise_bits[5]),
    .fall_value(fall_bits[5]),
    .pin(dac_lanes[5])
  );

  ddr_out #(
    .DELAY_STAGES(DAC_LANE_DELAY)
  ) u_dac_frame (
    .rx_clk(rx_clk),
    .zero(lanes_off),
    .rise_value(~q_next),
    .fall_value(frame_bit),
    .pin(dac_frame)
  );

  // dac_clk runs whenever rx_clk runs and is never reset.
  ddr_out u_dac_clock (
    .rx_clk(rx_clk),
    .zero(1'b0),
    .rise_value(1'b1),
    .fall_value(1'b0),
    .pin(dac_clk_out)
  );

  // event pulses into the core domain
  logic [1:0] event_synced;
  logic [1:0] event_previous;

  sync_2ff #(
    .WIDTH(2)
  ) u_event_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({underflow_toggle, overflow_toggle}),
    .q(event_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_previous <= '0;
    end else begin
      event_previous <= event_synced;
    end
  end

  assign dac_underflow = event_synced[1] ^ event_previous[1];
  assign adc_overflow = event_synced[0] ^ event_previous[0];

endmodule
