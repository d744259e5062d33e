// Core datapath on core_clk: framer, sequencer, transform engine and canceller.
// The sequencer steps each block through T1(n), T3(n-1) and T2(n). For every schedule slot the
// read address of the source memory is registered, and three cycles later the input multiplexer
// registers the word into the engine, together with its first flag, direction and tag.
module ocr_core
  import ocr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        adc_empty,
  output logic        adc_pop,
  input  logic [23:0] adc_sample,
  input  logic        dac_full,
  output logic        dac_push,
  output logic [23:0] dac_sample,
  input  logic        fence,

  input  param_set_t  active_params,
  input  logic        commit_pending,
  output logic        commit_take,
  output logic [15:0] block_number,
  output logic        block_start,
  output logic        clearing,
  output logic        playing,
  output logic [15:0] block_cycles,
  output logic [15:0] block_cycles_max,
  input  logic        block_cycles_max_clear,

  // clamp flags: received, reference and inverse transform, canceller, output
  output logic [4:0]  saturation,

  // memory self-test, on the core reset rather than the datapath reset
  input  logic           core_rst_n,
  input  mbist_command_t mbist_command,
  output mbist_result_t  mbist_result
);

  localparam int W = RAIL_WIDTH;

  logic        sample_accepted;
  logic [8:0]  clear_address;
  param_set_t  param_slot0;
  param_set_t  param_slot1;
  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [7:0]  slot_index;
  logic [15:0] slot_block;
  logic        play_armed;
  logic [7:0]  bulk_delay;
  logic [23:0] received_sample;
  logic [23:0] reference_sample;

  logic             result_valid;
  logic             result_first;
  logic [TAG_W-1:0] result_tag;
  logic [7:0]       result_index;
  logic [W-1:0]     result_re;
  logic [W-1:0]     result_im;

  logic             t3_read_enable;
  logic [7:0]       t3_read_address;
  logic [W-1:0]     t3_re;
  logic [W-1:0]     t3_im;

  logic [2:0]       engine_clamp_kind;
  logic             canceller_clamped;
  logic             output_clamped;

  // canceller taps for its clamp monitor
  logic                 cancel_error_valid;
  logic [W-1:0]         cancel_x_re;
  logic [W-1:0]         cancel_x_im;
  logic signed [W+16:0] cancel_estimate_re;
  logic signed [W+16:0] cancel_estimate_im;
  logic                 cancel_gain_valid;
  logic [W-1:0]         cancel_error_re;
  logic [W-1:0]         cancel_error_im;
  logic [9:0]           cancel_gain;
  logic                 cancel_coef_valid;
  logic                 cancel_coef_update;
  logic signed [39:0]   cancel_coef_sum_re;
  logic signed [39:0]   cancel_coef_sum_im;
  logic                 cancel_ramp_valid;
  logic [W+3:0]         cancel_ramp_rounded_re;
  logic [W+3:0]         cancel_ramp_rounded_im;

  assign sample_accepted = adc_pop;

  mbist_result_t framer_result;
  mbist_result_t engine_result;
  mbist_result_t canceller_result;

  assign mbist_result = framer_result | engine_result | canceller_result;

  sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .sample_accepted(sample_accepted),
    .clearing(clearing),
    .clear_address(clear_address),
    .block_start(block_start),
    .block_number(block_number),
    .commit_pending(commit_pending),
    .commit_take(commit_take),
    .active_params(active_params),
    .param_slot0(param_slot0),
    .param_slot1(param_slot1),
    .slot_valid(slot_valid),
    .slot_kind(slot_kind),
    .slot_index(slot_index),
    .slot_block(slot_block),
    .play_armed(play_armed),
    .playing(playing),
    .block_cycles(block_cycles),
    .block_cycles_max(block_cycles_max),
    .block_cycles_max_clear(block_cycles_max_clear)
  );

  // T2(n) runs while block_number = n
  assign bulk_delay = block_number[0] ? param_slot1.bulk_delay : param_slot0.bulk_delay;

  framer #(
    .W(W)
  ) u_framer (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .adc_empty(adc_empty),
    .adc_pop(adc_pop),
    .adc_sample(adc_sample),
    .dac_full(dac_full),
    .dac_push(dac_push),
    .dac_sample(dac_sample),
    .fence(fence),
    .clearing(clearing),
    .clear_address(clear_address),
    .slot_valid(slot_valid),
    .slot_kind(slot_kind),
    .slot_index(slot_index),
    .slot_block(slot_block),
    .bulk_delay(bulk_delay),
    .play_armed(play_armed),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_index(result_index),
    .result_re(result_re),
    .result_im(result_im),
    .received_sample(received_sample),
    .reference_sample(reference_sample),
    .core_rst_n(core_rst_n),
    .mbist_command(mbist_command),
    .mbist_result(framer_result)
  );

  // T3 reads reorder_ram in natural order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t3_read_enable <= 1'b0;
    end else begin
      t3_read_enable <= slot_valid && slot_kind == KIND_T3;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid && slot_kind == KIND_T3) begin
      t3_read_address <= slot_index;
    end
  end

  // schedule delayed to the memory read data
  localparam int READ_DEPTH = 3;

  logic [READ_DEPTH-1:0] source_valid;
  logic [1:0]            source_kind [READ_DEPTH];
  logic [READ_DEPTH-1:0] source_first;
  logic [TAG_W-3:0]      source_block [READ_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_valid <= '0;
      source_first <= '0;
    end else begin
      source_valid <= {source_valid[READ_DEPTH-2:0], slot_valid};
      source_first <= {source_first[READ_DEPTH-2:0], slot_valid && slot_index == 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    source_kind[0] <= slot_kind;
    source_block[0] <= slot_block[TAG_W-3:0];
    for (int stage = 1; stage < READ_DEPTH; stage++) begin
      source_kind[stage] <= source_kind[stage-1];
      source_block[stage] <= source_block[stage-1];
    end
  end

  // engine input multiplexer
  logic             engine_valid;
  logic             engine_first;
  logic             engine_inverse;
  logic [TAG_W-1:0] engine_tag;
  logic [W-1:0]     engine_re;
  logic [W-1:0]     engine_im;

  // A sample enters the rail at its LSB, so the bits above it are headroom.
  function automatic logic [W-1:0] to_rail(input logic [11:0] value);
    return W'($signed(value));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      engine_first <= 1'b0;
    end else begin
      engine_valid <= source_valid[READ_DEPTH-1];
      engine_first <= source_first[READ_DEPTH-1];
    end
  end

  always_ff @(posedge clk) begin
    engine_inverse <= source_kind[READ_DEPTH-1] == KIND_T3;
    engine_tag <= {source_block[READ_DEPTH-1], source_kind[READ_DEPTH-1]};
    case (source_kind[READ_DEPTH-1])
      KIND_T1: begin
        engine_re <= to_rail(received_sample[23:12]);
        engine_im <= to_rail(received_sample[11:0]);
      end
      KIND_T2: begin
        engine_re <= to_rail(reference_sample[23:12]);
        engine_im <= to_rail(reference_sample[11:0]);
      end
      default: begin
        engine_re <= t3_re;
        engine_im <= t3_im;
      end
    endcase
  end

  fft_engine #(
    .W(W)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .in_valid(engine_valid),
    .in_first(engine_first),
    .in_inverse(engine_inverse),
    .in_tag(engine_tag),
    .in_re(engine_re),
    .in_im(engine_im),
    .out_valid(result_valid),
    .out_first(result_first),
    .out_inverse(),
    .out_tag(result_tag),
    .out_index(result_index),
    .out_re(result_re),
    .out_im(result_im),
    .clamp_kind(engine_clamp_kind),
    .core_rst_n(core_rst_n),
    .mbist_command(mbist_command),
    .mbist_result(engine_result)
  );

  canceller #(
    .W(W)
  ) u_canceller (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .eng_valid(result_valid),
    .eng_first(result_first),
    .eng_tag(result_tag),
    .eng_index(result_index),
    .eng_re(result_re),
    .eng_im(result_im),
    .param_slot0(param_slot0),
    .param_slot1(param_slot1),
    .clear_enable(clearing),
    .clear_address(clear_address[7:0]),
    .t3_read_enable(t3_read_enable),
    .t3_read_address(t3_read_address),
    .t3_re(t3_re),
    .t3_im(t3_im),
    .tap_error_valid(cancel_error_valid),
    .tap_x_re(cancel_x_re),
    .tap_x_im(cancel_x_im),
    .tap_estimate_re(cancel_estimate_re),
    .tap_estimate_im(cancel_estimate_im),
    .tap_gain_valid(cancel_gain_valid),
    .tap_error_re(cancel_error_re),
    .tap_error_im(cancel_error_im),
    .tap_gain(cancel_gain),
    .tap_coef_valid(cancel_coef_valid),
    .tap_coef_update(cancel_coef_update),
    .tap_coef_sum_re(cancel_coef_sum_re),
    .tap_coef_sum_im(cancel_coef_sum_im),
    .tap_ramp_valid(cancel_ramp_valid),
    .tap_ramp_rounded_re(cancel_ramp_rounded_re),
    .tap_ramp_rounded_im(cancel_ramp_rounded_im),
    .core_rst_n(core_rst_n),
    .mbist_command(mbist_command),
    .mbist_result(canceller_result)
  );

  canceller_clamp_monitor #(
    .W(W)
  ) u_canceller_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .clearing(clearing),
    .error_valid(cancel_error_valid),
    .x_re(cancel_x_re),
    .x_im(cancel_x_im),
    .estimate_re(cancel_estimate_re),
    .estimate_im(cancel_estimate_im),
    .gain_valid(cancel_gain_valid),
    .error_re(cancel_error_re),
    .error_im(cancel_error_im),
    .gain(cancel_gain),
    .coef_valid(cancel_coef_valid),
    .coef_update(cancel_coef_update),
    .coef_sum_re(cancel_coef_sum_re),
    .coef_sum_im(cancel_coef_sum_im),
    .ramp_valid(cancel_ramp_valid),
    .ramp_rounded_re(cancel_ramp_rounded_re),
    .ramp_rounded_im(cancel_ramp_rounded_im),
    .clamped(canceller_clamped)
  );

  // A 12-bit inverse output already fits the DAC, so only a wider rail has an output flag.
  if (W > 12) begin : g_output_flag
    output_clamp_monitor #(
      .W(W)
    ) u_output_monitor (
      .clk(clk),
      .rst_n(rst_n),
      .clearing(clearing),
      .result_valid(result_valid),
      .result_tag(result_tag),
      .result_index(result_index),
      .result_re(result_re),
      .result_im(result_im),
      .clamped(output_clamped)
    );
  end else begin : g_no_output_flag
    assign output_clamped = 1'b0;
  end

  // engine flags by kind: bit 0 T1, bit 1 T2, bit 2 T3
  assign saturation = {output_clamped, canceller_clamped, engine_clamp_kind};

`ifndef SYNTHESIS
  // Each T3 read of bin k must follow the reorder write of bin k by the previous T2, which
  // BLOCK_SPACING guarantees. The write cycle is taken as the T2 output cycle plus CANCEL_LATENCY.
  longint cycle;
  longint reorder_write_cycle [256];
  int     reorder_block [256];
  int     t2_block_model;
  int     t3_read_block;

  initial begin
    cycle = 0;
    t2_block_model = -1;
    for (int bin = 0; bin < 256; bin++) begin
      reorder_write_cycle[bin] = 0;
      reorder_block[bin] = -1;
    end
  end

  // Checks start after the first reset: from a random start the registered reset can read
  // high until the first clock edge, with the state behind it still random.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      t2_block_model = -1;
      for (int bin = 0; bin < 256; bin++) begin
        reorder_write_cycle[bin] = 0;
        reorder_block[bin] = -1;
      end
    end else begin
      if (t3_read_enable && reset_seen) begin
        if (reorder_block[t3_read_address] != t3_read_block || reorder_write_cycle[t3_read_address] >= cycle) begin
          $error("T3 of block %0d reads bin %0d before its reorder write", t3_read_block, t3_read_address);
        end
      end
      if (result_valid && result_tag[1:0] == KIND_T2) begin
        automatic logic [7:0] bin = {<<{result_index}};
        if (result_index == 8'd0) begin
          t2_block_model = t2_block_model + 1;
        end
        reorder_write_cycle[bin] = cycle + longint'(CANCEL_LATENCY);
        reorder_block[bin] = t2_block_model;
      end
      if (slot_valid && slot_kind == KIND_T3) begin
        t3_read_block <= int'($signed(slot_block));
      end
    end
  end
`endif

endmodule
