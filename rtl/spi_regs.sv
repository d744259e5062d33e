// Host register file and soft reset controller in the core_clk domain
//
// SPI requests arrive from the frame logic as synchronized toggles with the
// address and data held stable, and a read answer is held here until the
// frame logic takes it at the end of the turnaround. Host writes to channel
// parameters go to a shadow set, a commit copies it into a pending set, and
// the core takes the pending set into the active set at a block start. A soft
// reset first fences both FIFO sides, waits for the rx side to acknowledge,
// then clears the FIFO pointers and holds the datapath (and rx) reset until
// the host clears the CONTROL bits. The rx side is let go only after the
// clearing pass, so the first sample it writes afterwards is x[0]. A memory
// self-test runs in the hold state of such a sequence, which a START write
// begins as a non-zero CONTROL does, and the hold lasts until the test ends.
module spi_regs
  import ocr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // SPI pins, spi_clk after the test multiplexer
  input  logic        spi_clk,
  input  logic        spi_rst_n,
  input  logic        test_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // core
  output param_set_t  active_params,
  output logic        commit_pending,
  input  logic        commit_take,
  input  logic [15:0] block_number,
  input  logic        block_start,
  input  logic        clearing,
  input  logic        playing,
  input  logic [15:0] block_cycles,
  input  logic [15:0] block_cycles_max,
  output logic        block_cycles_max_clear,
  input  logic [4:0]  saturation,

  // rx port
  input  logic        dac_underflow,
  input  logic        adc_overflow,
  output logic        fence,
  output logic        core_fifo_clear,
  output logic        rx_enable,
  input  logic        rx_active,

  // soft resets
  output logic        dp_rst_n,
  output logic        rx_reset_n,

  // memory self-test
  output logic        mbist_clear,
  output logic        mbist_launch,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic [8:0]  mbist_failed_macros,
  input  logic [3:0]  mbist_first_macro,
  input  logic [8:0]  mbist_first_address,
  input  logic [4:0]  mbist_first_bit,
  input  logic [2:0]  mbist_first_element,
  input  logic        mbist_first_background,
  input  logic        mbist_first_expected
);

  // register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_COMMIT = 7'h03;
  localparam logic [6:0] ADDR_BLOCK_COUNT = 7'h04;
  localparam logic [6:0] ADDR_APPLIED_BLOCK = 7'h05;
  localparam logic [6:0] ADDR_BLOCK_CYCLES = 7'h06;
  localparam logic [6:0] ADDR_BLOCK_CYCLES_MAX = 7'h07;
  localparam logic [6:0] ADDR_SCRATCH = 7'h08;
  localparam logic [6:0] ADDR_MBIST_CONTROL = 7'h09;
  localparam logic [6:0] ADDR_MBIST_STATUS = 7'h0A;
  localparam logic [6:0] ADDR_MBIST_RESULT = 7'h0B;
  localparam logic [6:0] ADDR_MBIST_FIRST_ADDRESS = 7'h0C;
  localparam logic [6:0] ADDR_MBIST_FIRST_BIT = 7'h0D;
  localparam logic [6:0] ADDR_BYPASS = 7'h10;
  localparam logic [6:0] ADDR_BULK_DELAY = 7'h11;
  localparam logic [6:0] ADDR_FIRST_BIN0 = 7'h20;
  localparam logic [6:0] ADDR_LAST_BIN0 = 7'h21;
  localparam logic [6:0] ADDR_STEP0 = 7'h22;
  localparam logic [6:0] ADDR_GAIN0 = 7'h23;
  localparam logic [6:0] ADDR_DELAY0 = 7'h24;
  localparam logic [6:0] ADDR_FIRST_BIN1 = 7'h28;
  localparam logic [6:0] ADDR_LAST_BIN1 = 7'h29;
  localparam logic [6:0] ADDR_STEP1 = 7'h2A;
  localparam logic [6:0] ADDR_GAIN1 = 7'h2B;
  localparam logic [6:0] ADDR_DELAY1 = 7'h2C;

  // frame logic
  logic        write_toggle;
  logic [6:0]  write_address;
  logic [15:0] write_data;
  logic        read_toggle;
  logic [6:0]  read_address;
  logic [15:0] read_data;

  spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .rst_n(spi_rst_n),
    .test_mode(test_mode),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .write_toggle(write_toggle),
    .write_address(write_address),
    .write_data(write_data),
    .read_toggle(read_toggle),
    .read_address(read_address),
    .read_data(read_data)
  );

  // request strobes
  logic [1:0] toggle_synced;
  logic [1:0] toggle_previous;
  logic       write_strobe;
  logic       read_strobe;

  sync_2ff #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({write_toggle, read_toggle}),
    .q(toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_previous <= '0;
    end else begin
      toggle_previous <= toggle_synced;
    end
  end

  assign write_strobe = toggle_synced[1] ^ toggle_previous[1];
  assign read_strobe = toggle_synced[0] ^ toggle_previous[0];

  // write decode
  logic write_control;
  logic write_status;
  logic write_commit;
  logic write_scratch;
  logic write_start;
  logic shadow_write;

  assign write_control = write_strobe & (write_address == ADDR_CONTROL);
  assign write_status = write_strobe & (write_address == ADDR_STATUS);
  assign write_commit = write_strobe & (write_address == ADDR_COMMIT);
  assign write_scratch = write_strobe & (write_address == ADDR_SCRATCH);
  assign write_start = write_strobe & (write_address == ADDR_MBIST_CONTROL) & write_data[0];
  assign block_cycles_max_clear = write_strobe & (write_address == ADDR_BLOCK_CYCLES_MAX);

  always_comb begin
    case (write_address)
      ADDR_BYPASS, ADDR_BULK_DELAY,
      ADDR_FIRST_BIN0, ADDR_LAST_BIN0, ADDR_STEP0, ADDR_GAIN0, ADDR_DELAY0,
      ADDR_FIRST_BIN1, ADDR_LAST_BIN1, ADDR_STEP1, ADDR_GAIN1, ADDR_DELAY1: shadow_write = write_strobe;
      default: shadow_write = 1'b0;
    endcase
  end

  // CONTROL and SCRATCH
  logic [1:0]  control;
  logic [15:0] scratch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
    end else if (write_control) begin
      control <= write_data[1:0];
    end
  end

  logic scratch_clk;

  clock_gate u_scratch_gate (
    .clk(clk),
    .enable(write_scratch),
    .test_enable(test_enable),
    .gated_clk(scratch_clk)
  );

  always_ff @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      scratch <= write_data;
    end
  end

  // shadow set
  param_set_t shadow;
  logic       shadow_clk;
  logic [7:0] bulk_limited;

  assign bulk_limited = (write_data[7:0] > 8'(BULK_MAX)) ? 8'(BULK_MAX) : write_data[7:0];

  // The gates also open while reset is asserted, so that their registers take the reset
  // value on a clock edge even where a simulator starts the reset low without an edge.
  clock_gate u_shadow_gate (
    .clk(clk),
    .enable(shadow_write | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= PARAM_DEFAULT;
    end else begin
      case (write_address)
        ADDR_BYPASS: shadow.bypass <= write_data[0];
        ADDR_BULK_DELAY: shadow.bulk_delay <= bulk_limited;
        ADDR_FIRST_BIN0: shadow.first_bin0 <= write_data[7:0];
        ADDR_LAST_BIN0: shadow.last_bin0 <= write_data[7:0];
        ADDR_STEP0: shadow.step0 <= write_data[7:0];
        ADDR_GAIN0: shadow.gain0 <= write_data[9:0];
        ADDR_DELAY0: shadow.delay0 <= write_data[4:0];
        ADDR_FIRST_BIN1: shadow.first_bin1 <= write_data[7:0];
        ADDR_LAST_BIN1: shadow.last_bin1 <= write_data[7:0];
        ADDR_STEP1: shadow.step1 <= write_data[7:0];
        ADDR_GAIN1: shadow.gain1 <= write_data[9:0];
        ADDR_DELAY1: shadow.delay1 <= write_data[4:0];
        default: ;
      endcase
    end
  end

  // pending and active sets
  param_set_t pending;
  logic       pending_clk;
  logic       take;

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(write_commit | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= PARAM_DEFAULT;
    end else begin
      pending <= shadow;
    end
  end

  // A commit written in the cycle of a take sets the flag again, so it is
  // taken at the next block start.
  assign take = commit_take & commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (write_commit) begin
      commit_pending <= 1'b1;
    end else if (take) begin
      commit_pending <= 1'b0;
    end
  end

  logic        active_clk;
  logic [15:0] applied_block;

  clock_gate u_active_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_params <= PARAM_DEFAULT;
    end else begin
      active_params <= pending;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_block <= '0;
    end else begin
      applied_block <= block_number;
    end
  end

  // soft reset sequence
  // After rst_n the sequence starts in the wake state, so the rx side stays
  // fenced through the clearing pass there as well.
  typedef enum logic [2:0] {
    RESET_IDLE,
    RESET_FENCE,
    RESET_HOLD,
    RESET_WAKE,
    RESET_RESUME
  } reset_state_t;

  reset_state_t reset_state;
  reset_state_t reset_state_next;
  logic         rx_active_seen;
  logic         rx_in_reset;
  logic         mbist_pending;
  logic         mbist_busy;

  sync_2ff u_active_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rx_active),
    .q(rx_active_seen)
  );

  always_comb begin
    reset_state_next = reset_state;
    case (reset_state)
      RESET_IDLE: begin
        if ((control != 2'b00) || mbist_pending) begin
          reset_state_next = RESET_FENCE;
        end
      end
      RESET_FENCE: begin
        if (!rx_active_seen) begin
          reset_state_next = RESET_HOLD;
        end
      end
      RESET_HOLD: begin
        if ((control == 2'b00) && !mbist_busy) begin
          reset_state_next = RESET_WAKE;
        end
      end
      RESET_WAKE: begin
        if (!clearing) begin
          reset_state_next = RESET_RESUME;
        end
      end
      RESET_RESUME: begin
        if (rx_active_seen) begin
          reset_state_next = RESET_IDLE;
        end
      end
      default: reset_state_next = RESET_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_state <= RESET_WAKE;
      fence <= 1'b1;
      rx_enable <= 1'b0;
      core_fifo_clear <= 1'b0;
      dp_rst_n <= 1'b0;
      rx_reset_n <= 1'b1;
      rx_in_reset <= 1'b0;
    end else begin
      reset_state <= reset_state_next;
      fence <= (reset_state_next != RESET_IDLE);
      rx_enable <= (reset_state_next == RESET_IDLE) || (reset_state_next == RESET_RESUME);
      core_fifo_clear <= (reset_state_next == RESET_HOLD);
      dp_rst_n <= (reset_state_next != RESET_HOLD);
      rx_reset_n <= !((reset_state_next == RESET_HOLD) && control[1]);
      if (reset_state_next == RESET_IDLE) begin
        rx_in_reset <= 1'b0;
      end else if ((reset_state_next == RESET_HOLD) && control[1]) begin
        rx_in_reset <= 1'b1;
      end
    end
  end

  // memory self-test requests
  // START is taken while no test is pending or running, and clears the results at once. The
  // test is launched at the edge that enters the hold state, or at the edge after the START
  // write when the sequence already holds. A START that finds the sequence past the hold state
  // waits for the next sequence, which the pending request begins from the idle state.
  assign mbist_busy = mbist_pending | mbist_running;
  assign mbist_clear = write_start & ~mbist_busy;
  assign mbist_launch = (mbist_pending | mbist_clear) & (reset_state_next == RESET_HOLD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_pending <= 1'b0;
    end else if (mbist_launch) begin
      mbist_pending <= 1'b0;
    end else if (mbist_clear) begin
      mbist_pending <= 1'b1;
    end
  end

  // STATUS
  logic dac_underflow_sticky;
  logic adc_overflow_sticky;
  logic events_masked;

  // The FIFOs fill and run dry on purpose while a reset is in progress.
  assign events_masked = fence | clearing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_underflow_sticky <= 1'b0;
      adc_overflow_sticky <= 1'b0;
    end else begin
      if (dac_underflow & ~events_masked) begin
        dac_underflow_sticky <= 1'b1;
      end else if (write_status & write_data[3]) begin
        dac_underflow_sticky <= 1'b0;
      end
      if (adc_overflow & ~events_masked) begin
        adc_overflow_sticky <= 1'b1;
      end else if (write_status & write_data[4]) begin
        adc_overflow_sticky <= 1'b0;
      end
    end
  end

  // saturation status
  // The flags come from the far side of the core, so they are registered once before use.
  logic [4:0] saturation_flags;
  logic       rx_sat_sticky;
  logic       ref_sat_sticky;
  logic       inv_sat_sticky;
  logic       cancel_sat_sticky;
  logic       out_sat_sticky;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturation_flags <= '0;
    end else begin
      saturation_flags <= saturation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_sat_sticky <= 1'b0;
      ref_sat_sticky <= 1'b0;
      inv_sat_sticky <= 1'b0;
      cancel_sat_sticky <= 1'b0;
      out_sat_sticky <= 1'b0;
    end else begin
      if (saturation_flags[0] & ~events_masked) begin
        rx_sat_sticky <= 1'b1;
      end else if (write_status & write_data[6]) begin
        rx_sat_sticky <= 1'b0;
      end
      if (saturation_flags[1] & ~events_masked) begin
        ref_sat_sticky <= 1'b1;
      end else if (write_status & write_data[7]) begin
        ref_sat_sticky <= 1'b0;
      end
      if (saturation_flags[2] & ~events_masked) begin
        inv_sat_sticky <= 1'b1;
      end else if (write_status & write_data[8]) begin
        inv_sat_sticky <= 1'b0;
      end
      if (saturation_flags[3] & ~events_masked) begin
        cancel_sat_sticky <= 1'b1;
      end else if (write_status & write_data[9]) begin
        cancel_sat_sticky <= 1'b0;
      end
      if (saturation_flags[4] & ~events_masked) begin
        out_sat_sticky <= 1'b1;
      end else if (write_status & write_data[10]) begin
        out_sat_sticky <= 1'b0;
      end
    end
  end

  // BLOCK_COUNT
  logic [15:0] block_count;
  logic        block_count_clk;

  clock_gate u_block_count_gate (
    .clk(clk),
    .enable(block_start | ~dp_rst_n),
    .test_enable(test_enable),
    .gated_clk(block_count_clk)
  );

  always_ff @(posedge block_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (!dp_rst_n) begin
      block_count <= '0;
    end else begin
      block_count <= block_count + 1'b1;
    end
  end

  // read answer, held until the next request
  logic [15:0] read_value;

  always_comb begin
    case (read_address)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {14'd0, control};
      ADDR_STATUS: read_value = {5'd0, out_sat_sticky, cancel_sat_sticky, inv_sat_sticky, ref_sat_sticky, rx_sat_sticky,
                                 playing, adc_overflow_sticky, dac_underflow_sticky, rx_in_reset, fence | clearing, commit_pending};
      ADDR_BLOCK_COUNT: read_value = block_count;
      ADDR_APPLIED_BLOCK: read_value = applied_block;
      ADDR_BLOCK_CYCLES: read_value = block_cycles;
      ADDR_BLOCK_CYCLES_MAX: read_value = block_cycles_max;
      ADDR_SCRATCH: read_value = scratch;
      ADDR_MBIST_STATUS: read_value = {13'd0, |mbist_failed_macros, mbist_done, mbist_busy};
      ADDR_MBIST_RESULT: read_value = {7'd0, mbist_failed_macros};
      ADDR_MBIST_FIRST_ADDRESS: read_value = {mbist_first_macro, 3'd0, mbist_first_address};
      ADDR_MBIST_FIRST_BIT: read_value = {6'd0, mbist_first_expected, mbist_first_background, mbist_first_element, mbist_first_bit};
      ADDR_BYPASS: read_value = {15'd0, shadow.bypass};
      ADDR_BULK_DELAY: read_value = {8'd0, shadow.bulk_delay};
      ADDR_FIRST_BIN0: read_value = {8'd0, shadow.first_bin0};
      ADDR_LAST_BIN0: read_value = {8'd0, shadow.last_bin0};
      ADDR_STEP0: read_value = {8'd0, shadow.step0};
      ADDR_GAIN0: read_value = {6'd0, shadow.gain0};
      ADDR_DELAY0: read_value = {11'd0, shadow.delay0};
      ADDR_FIRST_BIN1: read_value = {8'd0, shadow.first_bin1};
      ADDR_LAST_BIN1: read_value = {8'd0, shadow.last_bin1};
      ADDR_STEP1: read_value = {8'd0, shadow.step1};
      ADDR_GAIN1: read_value = {6'd0, shadow.gain1};
      ADDR_DELAY1: read_value = {11'd0, shadow.delay1};
      default: read_value = '0;
    endcase
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_strobe),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_value;
    end
  end

endmodule
