// Per-bin feedback canceller
//
// The forward transform of the received block (T1) is held in spectrum_ram by stream position.
// While the reference transform (T2) of the same block streams out of the engine, each bin reads
// its received value, coefficient and smoothed power, subtracts the estimated feedback and updates
// the coefficient by normalised LMS. The error, scaled by the channel's gain and turned by its phase
// ramp, goes to reorder_ram at the natural bin address, where the inverse transform reads it. The
// pipeline takes one bin per cycle. It and the spectrum write run on clocks of their own gates: the
// pipeline only while bins of T2 or the clearing pass are in it, the spectrum write only during T1
// and the clearing pass, so that neither moves while the other works.
module canceller
  import ocr_pkg::*;
#(
  parameter int W = RAIL_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // engine output
  input  logic             eng_valid,
  input  logic             eng_first,
  input  logic [TAG_W-1:0] eng_tag,
  input  logic [7:0]       eng_index,
  input  logic [W-1:0]     eng_re,
  input  logic [W-1:0]     eng_im,

  // parameter slots, selected by the block number parity
  input  param_set_t       param_slot0,
  input  param_set_t       param_slot1,

  // clearing pass
  input  logic             clear_enable,
  input  logic [7:0]       clear_address,

  // reorder read for the inverse transform
  input  logic             t3_read_enable,
  input  logic [7:0]       t3_read_address,
  output logic [W-1:0]     t3_re,
  output logic [W-1:0]     t3_im,

  // taps for the clamp monitor
  output logic                 tap_error_valid,
  output logic [W-1:0]         tap_x_re,
  output logic [W-1:0]         tap_x_im,
  output logic signed [W+16:0] tap_estimate_re,
  output logic signed [W+16:0] tap_estimate_im,
  output logic                 tap_gain_valid,
  output logic [W-1:0]         tap_error_re,
  output logic [W-1:0]         tap_error_im,
  output logic [9:0]           tap_gain,
  output logic                 tap_coef_valid,
  output logic                 tap_coef_update,
  output logic signed [39:0]   tap_coef_sum_re,
  output logic signed [39:0]   tap_coef_sum_im,
  output logic                 tap_ramp_valid,
  output logic [W+3:0]         tap_ramp_rounded_re,
  output logic [W+3:0]         tap_ramp_rounded_im,

  // memory self-test
  input  logic                 core_rst_n,
  input  mbist_command_t       mbist_command,
  output mbist_result_t        mbist_result
);

  mbist_result_t spectrum_result;
  mbist_result_t reorder_result;
  mbist_result_t coef_result;
  mbist_result_t power_result;

  assign mbist_result = spectrum_result | reorder_result | coef_result | power_result;


  // Stage n holds a bin n cycles after the engine presented it. RAM data arrives in stage 3, the
  // error in stage 6, the coefficient write-back is driven in stage 9 and the reorder write in
  // stage 8 + TMUL_LATENCY.
  localparam int COEF_STAGE = 8;
  localparam int TWIDDLE_STAGE = 7;
  localparam int REORDER_STAGE = TWIDDLE_STAGE + TMUL_LATENCY;
  localparam int FINAL_STAGE = (REORDER_STAGE > COEF_STAGE) ? REORDER_STAGE : COEF_STAGE;

  localparam int ESTIMATE_WIDTH = W + 17;
  localparam int SQUARE_WIDTH = 2 * W + 1;
  localparam int GRADIENT_WIDTH = 2 * W + 1;
  localparam int STEP_WIDTH = GRADIENT_WIDTH + 8;
  localparam int POWER_WIDTH = 24;
  localparam int MANTISSA_WIDTH = 12;
  localparam int EXPONENT_WIDTH = 4;
  localparam int POWER_FLOOR = power_floor(W);
  localparam int FLOOR_LENGTH = $clog2(POWER_FLOOR + 1);
  localparam int EXCESS_WIDTH = $clog2(POWER_WIDTH + 1 - FLOOR_LENGTH);
  localparam int BASE_SHIFT = FLOOR_LENGTH + 2 * W - 31;
  localparam int SHIFTED_WIDTH = STEP_WIDTH - BASE_SHIFT;
  localparam int WIDE = 40;

  localparam logic signed [WIDE-1:0] RAIL_MAX = WIDE'((1 << (W - 1)) - 1);
  localparam logic signed [WIDE-1:0] RAIL_MIN = -WIDE'(1 << (W - 1));
  localparam logic signed [WIDE-1:0] COEF_MAX = WIDE'(32767);
  localparam logic signed [WIDE-1:0] COEF_MIN = -WIDE'(32768);

  function automatic logic [W-1:0] saturate_rail(input logic signed [WIDE-1:0] value);
    if (value > RAIL_MAX) begin
      return RAIL_MAX[W-1:0];
    end
    if (value < RAIL_MIN) begin
      return RAIL_MIN[W-1:0];
    end
    return value[W-1:0];
  endfunction

  function automatic logic [15:0] saturate_coef(input logic signed [WIDE-1:0] value);
    if (value > COEF_MAX) begin
      return COEF_MAX[15:0];
    end
    if (value < COEF_MIN) begin
      return COEF_MIN[15:0];
    end
    return value[15:0];
  endfunction

  function automatic logic [7:0] reverse_bits(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse_bits[i] = value[7 - i];
    end
  endfunction

  // requests from the engine stream
  logic t1_request;
  logic bin_request;

  assign t1_request = eng_valid && (eng_tag[1:0] == KIND_T1);
  assign bin_request = eng_valid && (eng_tag[1:0] == KIND_T2);

  // clock gates
  logic gated_clk;
  logic spectrum_clk;
  logic pipeline_busy;
  logic clock_enable;
  logic spectrum_clock_enable;
  logic spectrum_write_enable;
  logic coef_write_enable;
  logic power_write_enable;
  logic reorder_write_enable;
  // The stage pipelines of valid and bin are packed vectors, so that synthesis and the sign-off
  // reader give their registers the same names.
  logic [FINAL_STAGE:1] valid;

  always_comb begin
    pipeline_busy = coef_write_enable || power_write_enable || reorder_write_enable;
    for (int stage = 1; stage <= FINAL_STAGE; stage++) begin
      pipeline_busy = pipeline_busy || valid[stage];
    end
  end

  // The pipeline clock runs for bins of T2, the clearing pass and until the last write-back is
  // done. Once that has drained the pipeline holds through T1, so its multipliers do not see the
  // received transform. The spectrum clock runs for T1 and the clearing pass, and once more to
  // drop its write enable.
  assign clock_enable = bin_request || clear_enable || pipeline_busy || !rst_n;
  assign spectrum_clock_enable = t1_request || clear_enable || spectrum_write_enable || !rst_n;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  clock_gate u_spectrum_gate (
    .clk(clk),
    .enable(spectrum_clock_enable),
    .test_enable(test_enable),
    .gated_clk(spectrum_clk)
  );

  // bin and block parity along the pipeline
  logic [FINAL_STAGE:1][7:0] bin;
  logic odd_block [1:6];
  logic [7:0] position;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= FINAL_STAGE; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[1] <= bin_request;
      for (int stage = 2; stage <= FINAL_STAGE; stage++) begin
        valid[stage] <= valid[stage - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    bin[1] <= reverse_bits(eng_index);
    for (int stage = 2; stage <= FINAL_STAGE; stage++) begin
      bin[stage] <= bin[stage - 1];
    end
    odd_block[1] <= eng_tag[2];
    for (int stage = 2; stage <= 6; stage++) begin
      odd_block[stage] <= odd_block[stage - 1];
    end
  end

  assign position = reverse_bits(bin[1]);

  // Each stage picks its parameters from the slot of its own block. The slots are registers that
  // hold a block's set from its start until the start of the block after next.
  param_set_t params [1:6];

  always_comb begin
    for (int stage = 1; stage <= 6; stage++) begin
      params[stage] = odd_block[stage] ? param_slot1 : param_slot0;
    end
  end

  // reference along the pipeline
  logic [W-1:0] ref_re [1:6];
  logic [W-1:0] ref_im [1:6];

  always_ff @(posedge gated_clk) begin
    ref_re[1] <= eng_re;
    ref_im[1] <= eng_im;
    for (int stage = 2; stage <= 6; stage++) begin
      ref_re[stage] <= ref_re[stage - 1];
      ref_im[stage] <= ref_im[stage - 1];
    end
  end

  // spectrum write from T1 or the clearing pass
  logic [7:0] spectrum_write_address;
  logic [2*W-1:0] spectrum_write_data;

  always_ff @(posedge spectrum_clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_write_enable <= 1'b0;
    end else begin
      spectrum_write_enable <= t1_request || clear_enable;
    end
  end

  always_ff @(posedge spectrum_clk) begin
    if (clear_enable) begin
      spectrum_write_address <= clear_address;
      spectrum_write_data <= '0;
    end else begin
      spectrum_write_address <= eng_index;
      spectrum_write_data <= {eng_re, eng_im};
    end
  end

  // stage 2: bin class
  logic in_channel0;
  logic in_channel1;
  logic update [2:FINAL_STAGE];
  logic bypass [2:5];
  logic use_channel1 [2:6];
  logic read_x [2:3];

  logic update_bin;
  logic spectrum_read_enable;
  logic state_read_enable;

  assign in_channel0 = (bin[1] >= params[1].first_bin0) && (bin[1] <= params[1].last_bin0);
  assign in_channel1 = (bin[1] >= params[1].first_bin1) && (bin[1] <= params[1].last_bin1);
  assign update_bin = !params[1].bypass && (in_channel0 || in_channel1);

  // A bin of no channel gives Y = 0 and a bypassed bin Y = X, so coef_ram and power_ram are read
  // only for bins that update, and spectrum_ram for those and bypassed ones. A bin that reads
  // nothing takes zero in place of the RAM data, as its Wc = 0 and gain 0 leave them unused.
  assign state_read_enable = valid[1] && update_bin;
  assign spectrum_read_enable = valid[1] && (update_bin || params[1].bypass);

  always_ff @(posedge gated_clk) begin
    update[2] <= update_bin;
    read_x[2] <= update_bin || params[1].bypass;
    read_x[3] <= read_x[2];
    bypass[2] <= params[1].bypass;
    use_channel1[2] <= !in_channel0 && in_channel1;
    for (int stage = 3; stage <= FINAL_STAGE; stage++) begin
      update[stage] <= update[stage - 1];
    end
    for (int stage = 3; stage <= 5; stage++) begin
      bypass[stage] <= bypass[stage - 1];
    end
    for (int stage = 3; stage <= 6; stage++) begin
      use_channel1[stage] <= use_channel1[stage - 1];
    end
  end

  // RAM reads issued from stage 1, data registered at the macro in stage 3
  logic [31:0] spectrum_read_data;
  logic [31:0] coef_read_data;
  logic [15:0] power_read_data;

  sram_2p_256x32 #(
    .MBIST_INDEX(3),
    .FUNCTIONAL_WIDTH($bits(spectrum_write_data))
  ) spectrum_ram (
    .clk(clk),
    .write_enable(spectrum_write_enable),
    .write_address(spectrum_write_address),
    .write_data(32'(spectrum_write_data)),
    .read_enable(spectrum_read_enable),
    .read_address(position),
    .read_data(spectrum_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(spectrum_result)
  );

  logic [7:0] coef_write_address;
  logic [31:0] coef_write_data;

  sram_2p_256x32 #(
    .MBIST_INDEX(6)
  ) coef_ram (
    .clk(clk),
    .write_enable(coef_write_enable),
    .write_address(coef_write_address),
    .write_data(coef_write_data),
    .read_enable(state_read_enable),
    .read_address(bin[1]),
    .read_data(coef_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(coef_result)
  );

  logic [7:0] power_write_address;
  logic [15:0] power_write_data;

  sram_2p_256x16 #(
    .MBIST_INDEX(7)
  ) power_ram (
    .clk(clk),
    .write_enable(power_write_enable),
    .write_address(power_write_address),
    .write_data(power_write_data),
    .read_enable(state_read_enable),
    .read_address(bin[1]),
    .read_data(power_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(power_result)
  );

  // stage 4: RAM data taken over from the macros
  // A bin that does not update runs with Wc = 0, so that its error is X. With unit gain and no
  // phase ramp that gives Y = X for a bypassed bin, and with gain 0 it gives Y = 0 outside both
  // channels. Its Wc and P are never written back.
  logic [W-1:0] x_re [4:5];
  logic [W-1:0] x_im [4:5];
  logic [15:0] coef_re [4:COEF_STAGE];
  logic [15:0] coef_im [4:COEF_STAGE];
  logic [15:0] power_word;

  always_ff @(posedge gated_clk) begin
    if (read_x[3]) begin
      x_re[4] <= spectrum_read_data[2*W-1:W];
      x_im[4] <= spectrum_read_data[W-1:0];
    end else begin
      x_re[4] <= '0;
      x_im[4] <= '0;
    end
    x_re[5] <= x_re[4];
    x_im[5] <= x_im[4];
    if (update[3]) begin
      coef_re[4] <= coef_read_data[31:16];
      coef_im[4] <= coef_read_data[15:0];
    end else begin
      coef_re[4] <= '0;
      coef_im[4] <= '0;
    end
    for (int stage = 5; stage <= COEF_STAGE; stage++) begin
      coef_re[stage] <= coef_re[stage - 1];
      coef_im[stage] <= coef_im[stage - 1];
    end
    if (update[3]) begin
      power_word <= power_read_data;
    end else begin
      power_word <= '0;
    end
  end

  // stage 5: Wc times R with the rounding offset, reference power, stored power decoded
  logic signed [W+15:0] coef_re_ref_re;
  logic signed [W+15:0] coef_im_ref_im;
  logic signed [W+15:0] coef_re_ref_im;
  logic signed [W+15:0] coef_im_ref_re;
  logic signed [2*W-1:0] ref_re_squared;
  logic signed [2*W-1:0] ref_im_squared;
  logic signed [ESTIMATE_WIDTH-1:0] estimate_re;
  logic signed [ESTIMATE_WIDTH-1:0] estimate_im;
  logic [SQUARE_WIDTH-1:0] square_sum;
  logic [SQUARE_WIDTH-1:0] square_scaled;
  logic [POWER_WIDTH-1:0] sample_power [5:6];

  // A power_ram word {e, m} is worth m 2^e, with no hidden bit, which keeps 12 bits of P over the
  // whole 24-bit range of pw.
  logic [POWER_WIDTH-1:0] power [5:5];

  assign coef_re_ref_re = $signed(coef_re[4]) * $signed(ref_re[4]);
  assign coef_im_ref_im = $signed(coef_im[4]) * $signed(ref_im[4]);
  assign coef_re_ref_im = $signed(coef_re[4]) * $signed(ref_im[4]);
  assign coef_im_ref_re = $signed(coef_im[4]) * $signed(ref_re[4]);
  assign ref_re_squared = $signed(ref_re[4]) * $signed(ref_re[4]);
  assign ref_im_squared = $signed(ref_im[4]) * $signed(ref_im[4]);
  assign square_sum = SQUARE_WIDTH'($unsigned(ref_re_squared)) + SQUARE_WIDTH'($unsigned(ref_im_squared));
  assign square_scaled = square_sum >> (2 * W - 24);

  always_ff @(posedge gated_clk) begin
    estimate_re <= ESTIMATE_WIDTH'(coef_re_ref_re) - ESTIMATE_WIDTH'(coef_im_ref_im) + ESTIMATE_WIDTH'(8192);
    estimate_im <= ESTIMATE_WIDTH'(coef_re_ref_im) + ESTIMATE_WIDTH'(coef_im_ref_re) + ESTIMATE_WIDTH'(8192);
    sample_power[5] <= square_scaled[POWER_WIDTH-1:0];
    sample_power[6] <= sample_power[5];
    power[5] <= POWER_WIDTH'(power_word[MANTISSA_WIDTH-1:0]) << power_word[15:MANTISSA_WIDTH];
  end

  // stage 6: error and smoothed power
  logic [W-1:0] error_re;
  logic [W-1:0] error_im;
  logic [POWER_WIDTH+3:0] power_sum;
  logic [POWER_WIDTH-1:0] power_new [6:7];

  // Pn = P + ((pw - P) >>> 4) is formed as (16 P - P + pw) >> 4, which is exact because 16 P has
  // no fraction, and takes one carry chain in place of two.
  assign power_sum = {power[5], 4'd0} - (POWER_WIDTH + 4)'(power[5]) + (POWER_WIDTH + 4)'(sample_power[5]);

  always_ff @(posedge gated_clk) begin
    error_re <= saturate_rail(WIDE'($signed(x_re[5])) - WIDE'(estimate_re >>> 14));
    error_im <= saturate_rail(WIDE'($signed(x_im[5])) - WIDE'(estimate_im >>> 14));
    power_new[6] <= power_sum[POWER_WIDTH+3:4];
    power_new[7] <= power_new[6];
  end

  // stage 6: phase ramp exponent (k * d) mod 256, zero for a bin that does not update
  logic [4:0] delay;
  logic [7:0] exponent;

  assign delay = use_channel1[5] ? params[5].delay1 : params[5].delay0;

  always_ff @(posedge gated_clk) begin
    if (update[5]) begin
      exponent <= 8'(bin[5] * delay);
    end else begin
      exponent <= 8'd0;
    end
  end

  // stage 7: bit length of the normaliser max(Pn, pw, F), kept as its excess over that of F
  logic [POWER_WIDTH-1:0] normaliser_bits;
  logic [EXCESS_WIDTH-1:0] length_excess;
  logic [EXCESS_WIDTH-1:0] shift_excess [7:8];

  assign normaliser_bits = power_new[6] | sample_power[6] | POWER_WIDTH'(POWER_FLOOR);

  always_comb begin
    length_excess = '0;
    for (int i = FLOOR_LENGTH; i < POWER_WIDTH; i++) begin
      if (normaliser_bits[i]) begin
        length_excess = EXCESS_WIDTH'(i + 1 - FLOOR_LENGTH);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    shift_excess[7] <= length_excess;
    shift_excess[8] <= shift_excess[7];
  end

  // stages 7 and 8: Pn encoded as {e, m} with e = max(0, bitlen(Pn) - 12) and m = Pn >> e
  logic [EXPONENT_WIDTH-1:0] exponent_next;
  logic [EXPONENT_WIDTH-1:0] power_exponent;
  logic [MANTISSA_WIDTH-1:0] mantissa;
  logic [15:0] power_encoded;

  always_comb begin
    exponent_next = '0;
    for (int i = MANTISSA_WIDTH; i < POWER_WIDTH; i++) begin
      if (power_new[6][i]) begin
        exponent_next = EXPONENT_WIDTH'(i + 1 - MANTISSA_WIDTH);
      end
    end
  end

  assign mantissa = MANTISSA_WIDTH'(power_new[7] >> power_exponent);

  always_ff @(posedge gated_clk) begin
    power_exponent <= exponent_next;
    power_encoded <= {power_exponent, mantissa};
  end

  // stage 7: gradient E times conj(R), and the error scaled by the gain
  logic [9:0] gain;
  logic signed [2*W-1:0] error_re_ref_re;
  logic signed [2*W-1:0] error_im_ref_im;
  logic signed [2*W-1:0] error_im_ref_re;
  logic signed [2*W-1:0] error_re_ref_im;
  logic signed [W+10:0] gain_product_re;
  logic signed [W+10:0] gain_product_im;
  logic signed [GRADIENT_WIDTH-1:0] gradient_re;
  logic signed [GRADIENT_WIDTH-1:0] gradient_im;
  logic [W-1:0] scaled_re;
  logic [W-1:0] scaled_im;

  always_ff @(posedge gated_clk) begin
    if (bypass[5]) begin
      gain <= 10'd256;
    end else if (!update[5]) begin
      gain <= 10'd0;
    end else if (use_channel1[5]) begin
      gain <= params[5].gain1;
    end else begin
      gain <= params[5].gain0;
    end
  end

  assign error_re_ref_re = $signed(error_re) * $signed(ref_re[6]);
  assign error_im_ref_im = $signed(error_im) * $signed(ref_im[6]);
  assign error_im_ref_re = $signed(error_im) * $signed(ref_re[6]);
  assign error_re_ref_im = $signed(error_re) * $signed(ref_im[6]);
  assign gain_product_re = $signed(error_re) * $signed({1'b0, gain});
  assign gain_product_im = $signed(error_im) * $signed({1'b0, gain});

  always_ff @(posedge gated_clk) begin
    gradient_re <= GRADIENT_WIDTH'(error_re_ref_re) + GRADIENT_WIDTH'(error_im_ref_im);
    gradient_im <= GRADIENT_WIDTH'(error_im_ref_re) - GRADIENT_WIDTH'(error_re_ref_im);
    scaled_re <= saturate_rail((WIDE'(gain_product_re) + WIDE'(128)) >>> 8);
    scaled_im <= saturate_rail((WIDE'(gain_product_im) + WIDE'(128)) >>> 8);
  end

  // stage 8: step size times gradient
  logic [7:0] step;
  logic signed [STEP_WIDTH-1:0] step_product_re;
  logic signed [STEP_WIDTH-1:0] step_product_im;

  always_ff @(posedge gated_clk) begin
    step <= use_channel1[6] ? params[6].step1 : params[6].step0;
  end

  always_ff @(posedge gated_clk) begin
    step_product_re <= gradient_re * $signed({1'b0, step});
    step_product_im <= gradient_im * $signed({1'b0, step});
  end

  // stage 9: coefficient and power write-back, or the clearing pass
  // Wn = Wc + rnd(mu * G, s) with s = sb + 2W - 30. The product is shifted down by s - 1, and
  // Wc + ((v + 1) >>> 1) is formed as (2 Wc + v + 1) >>> 1, so one sum does both.
  logic signed [SHIFTED_WIDTH-1:0] step_shifted_re;
  logic signed [SHIFTED_WIDTH-1:0] step_shifted_im;
  logic signed [WIDE-1:0] coef_sum_re;
  logic signed [WIDE-1:0] coef_sum_im;

  assign step_shifted_re = SHIFTED_WIDTH'(step_product_re >>> BASE_SHIFT) >>> shift_excess[8];
  assign step_shifted_im = SHIFTED_WIDTH'(step_product_im >>> BASE_SHIFT) >>> shift_excess[8];
  assign coef_sum_re = (WIDE'($signed(coef_re[COEF_STAGE])) * 2 + WIDE'(step_shifted_re) + WIDE'(1)) >>> 1;
  assign coef_sum_im = (WIDE'($signed(coef_im[COEF_STAGE])) * 2 + WIDE'(step_shifted_im) + WIDE'(1)) >>> 1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write_enable <= 1'b0;
      power_write_enable <= 1'b0;
    end else begin
      coef_write_enable <= clear_enable || (valid[COEF_STAGE] && update[COEF_STAGE]);
      power_write_enable <= clear_enable || (valid[COEF_STAGE] && update[COEF_STAGE]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_enable) begin
      coef_write_address <= clear_address;
      coef_write_data <= '0;
      power_write_address <= clear_address;
      power_write_data <= {EXPONENT_WIDTH'(0), MANTISSA_WIDTH'(POWER_FLOOR)};
    end else begin
      coef_write_address <= bin[COEF_STAGE];
      coef_write_data <= {saturate_coef(coef_sum_re), saturate_coef(coef_sum_im)};
      power_write_address <= bin[COEF_STAGE];
      power_write_data <= power_encoded;
    end
  end

  // stages 7 to 7 + TMUL_LATENCY: phase ramp
  logic [W-1:0] cos_value;
  logic [W-1:0] sin_value;
  logic [W-1:0] ramp_re;
  logic [W-1:0] ramp_im;

  fft_twiddle_rom #(.W(W)) u_twiddle_rom (
    .clk(gated_clk),
    .exponent(exponent),
    .cos_value(cos_value),
    .sin_value(sin_value)
  );

  fft_twiddle_mult #(.W(W)) u_twiddle_mult (
    .clk(gated_clk),
    .in_re(scaled_re),
    .in_im(scaled_im),
    .cos_value(cos_value),
    .sin_value(sin_value),
    .conjugate(1'b0),
    .out_re(ramp_re),
    .out_im(ramp_im),
    .tap_rounded_re(tap_ramp_rounded_re),
    .tap_rounded_im(tap_ramp_rounded_im)
  );

  // reorder write, or the clearing pass
  logic [7:0] reorder_write_address;
  logic [2*W-1:0] reorder_write_data;
  logic [31:0] reorder_read_data;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      reorder_write_enable <= 1'b0;
    end else begin
      reorder_write_enable <= clear_enable || valid[REORDER_STAGE];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_enable) begin
      reorder_write_address <= clear_address;
      reorder_write_data <= '0;
    end else begin
      reorder_write_address <= bin[REORDER_STAGE];
      reorder_write_data <= {ramp_re, ramp_im};
    end
  end

  sram_2p_256x32 #(
    .MBIST_INDEX(4),
    .FUNCTIONAL_WIDTH($bits(reorder_write_data))
  ) reorder_ram (
    .clk(clk),
    .write_enable(reorder_write_enable),
    .write_address(reorder_write_address),
    .write_data(32'(reorder_write_data)),
    .read_enable(t3_read_enable),
    .read_address(t3_read_address),
    .read_data(reorder_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(reorder_result)
  );

  assign t3_re = reorder_read_data[2*W-1:W];
  assign t3_im = reorder_read_data[W-1:0];

  // clamp monitor taps, each with the valid bit of the stage that it is read in
  assign tap_error_valid = valid[5];
  assign tap_x_re = x_re[5];
  assign tap_x_im = x_im[5];
  assign tap_estimate_re = estimate_re;
  assign tap_estimate_im = estimate_im;
  assign tap_gain_valid = valid[6];
  assign tap_error_re = error_re;
  assign tap_error_im = error_im;
  assign tap_gain = gain;
  assign tap_coef_valid = valid[COEF_STAGE];
  assign tap_coef_update = update[COEF_STAGE];
  assign tap_coef_sum_re = coef_sum_re;
  assign tap_coef_sum_im = coef_sum_im;
  assign tap_ramp_valid = valid[REORDER_STAGE - 1];

  // pw needs 2W >= 24, and the floor 2^(35-2W) must be at least 1 and fit the 12-bit mantissa.
  if (W < 12 || W > 17) begin : g_width_check
    $fatal(1, "the power arithmetic takes W from 12 to 17, not %0d", W);
  end

  // the package constant must match the pipeline built here
  if (CANCEL_LATENCY != REORDER_STAGE + 1) begin : g_latency_mismatch
    $fatal(1, "CANCEL_LATENCY %0d differs from the canceller depth %0d", CANCEL_LATENCY, REORDER_STAGE + 1);
  end

`ifndef SYNTHESIS
  // simulators that demote elaboration errors still stop here
  initial begin
    assert (CANCEL_LATENCY == REORDER_STAGE + 1)
      else $fatal(1, "CANCEL_LATENCY %0d differs from the canceller depth %0d", CANCEL_LATENCY, REORDER_STAGE + 1);
  end

  // Checks start after the first reset: from a random start the registered reset can read
  // high until the first clock edge, with the state behind it still random.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // no read and write of one address in one cycle, no clearing while a write is due
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(spectrum_write_enable && valid[1] && spectrum_write_address == position))
        else $error("spectrum_ram read and write of address %0d in one cycle", position);
      assert (!(coef_write_enable && valid[1] && coef_write_address == bin[1]))
        else $error("coef_ram read and write of address %0d in one cycle", bin[1]);
      assert (!(power_write_enable && valid[1] && power_write_address == bin[1]))
        else $error("power_ram read and write of address %0d in one cycle", bin[1]);
      assert (!(reorder_write_enable && t3_read_enable && reorder_write_address == t3_read_address))
        else $error("reorder_ram read and write of address %0d in one cycle", t3_read_address);
      assert (!(clear_enable && (t1_request || valid[COEF_STAGE] || valid[REORDER_STAGE])))
        else $error("clearing pass overlaps a canceller write");
      assert (!(eng_valid && eng_first && eng_index != 8'd0))
        else $error("engine first output at position %0d", eng_index);
    end
  end

  // A bin is in flight from its coef_ram read until the end of its write-back cycle, and the
  // next block must not read it before then.
  logic [255:0] bin_in_flight;
  logic [255:0] bin_in_flight_next;
  logic retire_valid;
  logic [7:0] retire_bin;

  always_comb begin
    bin_in_flight_next = bin_in_flight;
    if (retire_valid) begin
      bin_in_flight_next[retire_bin] = 1'b0;
    end
    if (valid[1]) begin
      bin_in_flight_next[bin[1]] = 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_in_flight <= '0;
      retire_valid <= 1'b0;
      retire_bin <= '0;
    end else begin
      if (valid[1]) begin
        assert (!bin_in_flight[bin[1]])
          else $error("bin %0d read before the previous write-back", bin[1]);
      end
      bin_in_flight <= bin_in_flight_next;
      retire_valid <= valid[COEF_STAGE];
      retire_bin <= bin[COEF_STAGE];
    end
  end
`endif

endmodule
