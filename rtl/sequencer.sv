// Block sequencer of the core datapath.
// After reset it runs the clearing pass, then starts a block whenever 128 new samples are stored
// and at least BLOCK_SPACING cycles have passed since the previous start. A cycle counter from the
// block start steps the schedule T1(n), T3(n-1), T2(n). Playback is armed by the sample count of
// block 1, so that its distance from every block start does not depend on gaps in the ADC stream.
// At each start it takes a pending commit and loads the block's parameter slot.
module sequencer
  import ocr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        sample_accepted,

  output logic        clearing,
  output logic [8:0]  clear_address,

  output logic        block_start,
  output logic [15:0] block_number,
  input  logic        commit_pending,
  output logic        commit_take,
  input  param_set_t  active_params,
  output param_set_t  param_slot0,
  output param_set_t  param_slot1,

  output logic        slot_valid,
  output logic [1:0]  slot_kind,
  output logic [7:0]  slot_index,
  output logic [15:0] slot_block,

  output logic        play_armed,
  output logic        playing,

  output logic [15:0] block_cycles,
  output logic [15:0] block_cycles_max,
  input  logic        block_cycles_max_clear
);

  localparam int SCHEDULE_CYCLES = 768;

  if (BLOCK_SPACING < SCHEDULE_CYCLES || BLOCK_SPACING > 836) begin : g_spacing_check
    $fatal(1, "BLOCK_SPACING out of range");
  end
  if (PLAY_LEAD < 2 || PLAY_LEAD > 127) begin : g_lead_check
    $fatal(1, "PLAY_LEAD must be from 2 to 127, so that playback is armed inside block 1");
  end

  logic        started;
  logic [8:0]  pending_samples;
  logic [15:0] since_start;
  logic        start_now;
  logic        spacing_met;
  logic        load_slot;
  logic [15:0] measured_cycles;

  // clearing pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'(CLEAR_CYCLES - 1)) begin
        clearing <= 1'b0;
      end
    end
  end

  // block start
  assign start_now = !clearing && pending_samples >= 9'd128 && spacing_met;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_samples <= '0;
    end else if (start_now) begin
      pending_samples <= pending_samples - 9'd128 + 9'(sample_accepted);
    end else begin
      pending_samples <= pending_samples + 9'(sample_accepted);
    end
  end

  // spacing_met is 1 from since_start = BLOCK_SPACING - 1 on, and before the first block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      spacing_met <= 1'b1;
      block_start <= 1'b0;
      since_start <= '0;
    end else begin
      block_start <= start_now;
      if (start_now) begin
        started <= 1'b1;
        spacing_met <= 1'b0;
        since_start <= '0;
      end else begin
        if (since_start == 16'(BLOCK_SPACING - 2)) begin
          spacing_met <= 1'b1;
        end
        if (since_start != 16'hffff) begin
          since_start <= since_start + 16'd1;
        end
      end
    end
  end

  // block number, counted from the second start
  logic number_clk;

  clock_gate u_number_gate (
    .clk(clk),
    .enable(start_now & started),
    .test_enable(test_enable),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_number <= '0;
    end else begin
      block_number <= block_number + 16'd1;
    end
  end

  assign commit_take = block_start & commit_pending;

  // block time, the maximum follows one cycle after block_cycles
  logic new_cycles;

  assign measured_cycles = (since_start == 16'hffff) ? since_start : since_start + 16'd1;

  logic max_load;
  logic max_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_cycles <= 1'b0;
      block_cycles <= '0;
    end else begin
      new_cycles <= start_now && started;
      if (start_now && started) begin
        block_cycles <= measured_cycles;
      end
    end
  end

  assign max_load = new_cycles && (block_cycles_max_clear || block_cycles > block_cycles_max);

  clock_gate u_max_gate (
    .clk(clk),
    .enable(max_load | block_cycles_max_clear),
    .test_enable(test_enable),
    .gated_clk(max_clk)
  );

  always_ff @(posedge max_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_cycles_max <= '0;
    end else if (max_load) begin
      block_cycles_max <= block_cycles;
    end else begin
      block_cycles_max <= '0;
    end
  end

  // parameter slots
  // The register file updates active_params at the end of the start cycle, so the slot of
  // block n (index n mod 2) is loaded one cycle later. Slots are loaded once a block, so each
  // sits behind its own clock gate.
  logic slot0_clock;
  logic slot1_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_slot <= 1'b0;
    end else begin
      load_slot <= block_start;
    end
  end

  clock_gate slot0_gate (
    .clk(clk),
    .enable((load_slot & ~block_number[0]) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(slot0_clock)
  );

  clock_gate slot1_gate (
    .clk(clk),
    .enable((load_slot & block_number[0]) | ~rst_n),
    .test_enable(test_enable),
    .gated_clk(slot1_clock)
  );

  always_ff @(posedge slot0_clock or negedge rst_n) begin
    if (!rst_n) begin
      param_slot0 <= PARAM_DEFAULT;
    end else begin
      param_slot0 <= active_params;
    end
  end

  always_ff @(posedge slot1_clock or negedge rst_n) begin
    if (!rst_n) begin
      param_slot1 <= PARAM_DEFAULT;
    end else begin
      param_slot1 <= active_params;
    end
  end

  // schedule
  assign slot_valid = started && since_start < 16'(SCHEDULE_CYCLES);
  assign slot_index = since_start[7:0];

  always_comb begin
    case (since_start[9:8])
      2'd0: slot_kind = KIND_T1;
      2'd1: slot_kind = KIND_T3;
      default: slot_kind = KIND_T2;
    endcase
  end

  assign slot_block = (since_start[9:8] == 2'd1) ? block_number - 16'd1 : block_number;

  // playback
  // In block 1 pending_samples is the count stored beyond x[255]. Arming on the pop of
  // x[254 + PLAY_LEAD] makes the pop of x[255 + PLAY_LEAD] the first playback read, even where the
  // two pops come in consecutive cycles.
  logic arm_now;

  assign arm_now = started && block_number == 16'd1 && pending_samples == 9'(PLAY_LEAD - 2) && sample_accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_armed <= 1'b0;
      playing <= 1'b0;
    end else begin
      if (arm_now) begin
        play_armed <= 1'b1;
      end
      if (play_armed && sample_accepted) begin
        playing <= 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // A sample stored while a start waits would overwrite a word that T1 has yet to read.
  always_ff @(posedge clk) begin
    if (rst_n && start_now && (pending_samples != 9'd128 || sample_accepted)) begin
      $error("block start later than the 128th sample: rx_block_ram overwritten before T1 read");
    end
  end
`endif

endmodule
