// Clamp flags of the transform engine, sorted by transform kind
//
// We rebuild the clamp test of every butterfly scaler and twiddle product here from the stage's
// inputs and the position, direction and rounded product that it exports, so the datapath stays
// as it is. A butterfly stage flags a clamp in a butterfly cycle at one of the 256 input
// positions of a transform, and a twiddle stage flags a clamped word that enters one of those
// positions at the next pair. The flags are ORed by the kind of their transform into one register.
module fft_clamp_monitor
  import ocr_pkg::*;
#(
  parameter int W = RAIL_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,

  // engine input register
  input  logic             input_first,
  input  logic [W-1:0]     input_re,
  input  logic [W-1:0]     input_im,

  // butterfly stages, index s = 0..7
  input  logic             stage_first [8],
  input  logic             stage_inverse [8],
  input  logic [TAG_W-1:0] stage_tag [8],
  input  logic [7:0]       stage_position [8],
  input  logic [W-1:0]     stage_re [8],
  input  logic [W-1:0]     stage_im [8],
  input  logic [W-1:0]     delay_read_re [8],
  input  logic [W-1:0]     delay_read_im [8],

  // twiddle stages, index m = 0..2
  input  logic             twiddle_first [3],
  input  logic [W-1:0]     twiddle_re [3],
  input  logic [W-1:0]     twiddle_im [3],
  input  logic [W+3:0]     twiddle_rounded_re [3],
  input  logic [W+3:0]     twiddle_rounded_im [3],

  // bit 0 T1, bit 1 T2, bit 2 T3
  output logic [2:0]       clamp_kind
);

  localparam logic signed [W:0] SCALE_MAX = (W+1)'((1 << (W - 1)) - 1);
  localparam logic signed [W:0] SCALE_MIN = -(W+1)'(1 << (W - 1));
  localparam logic signed [W+3:0] PRODUCT_MAX = (W+4)'((1 << (W - 1)) - 1);
  localparam logic signed [W+3:0] PRODUCT_MIN = -(W+4)'(1 << (W - 1));

  // the test of fft_scale: optional halving with round-half-up, then the W-bit range
  function automatic logic scale_clamps(input logic signed [W:0] value, input logic halve);
    logic signed [W:0] scaled;
    scaled = halve ? (W+1)'(((W+2)'(value) + (W+2)'(1)) >>> 1) : value;
    return (scaled > SCALE_MAX) || (scaled < SCALE_MIN);
  endfunction

  // sums and differences of a butterfly, a + b and a - b per rail
  function automatic logic sums_clamp(input logic [W-1:0] a_re, input logic [W-1:0] a_im,
                                      input logic [W-1:0] b_re, input logic [W-1:0] b_im,
                                      input logic halve);
    logic signed [W:0] plus_re;
    logic signed [W:0] plus_im;
    logic signed [W:0] minus_re;
    logic signed [W:0] minus_im;
    plus_re = (W+1)'($signed(a_re)) + (W+1)'($signed(b_re));
    plus_im = (W+1)'($signed(a_im)) + (W+1)'($signed(b_im));
    minus_re = (W+1)'($signed(a_re)) - (W+1)'($signed(b_re));
    minus_im = (W+1)'($signed(a_im)) - (W+1)'($signed(b_im));
    return scale_clamps(plus_re, halve) || scale_clamps(plus_im, halve) ||
           scale_clamps(minus_re, halve) || scale_clamps(minus_im, halve);
  endfunction

  function automatic logic product_clamps(input logic signed [W+3:0] value);
    return (value > PRODUCT_MAX) || (value < PRODUCT_MIN);
  endfunction

  function automatic logic [2:0] kind_flags(input logic flag, input logic [1:0] kind);
    return {flag && kind == KIND_T3, flag && kind == KIND_T2, flag && kind == KIND_T1};
  endfunction

  // input of each butterfly stage
  logic         butterfly_first [8];
  logic [W-1:0] butterfly_re [8];
  logic [W-1:0] butterfly_im [8];

  for (genvar m = 0; m < 4; m++) begin : g_pair_input
    if (m == 0) begin : g_from_input
      assign butterfly_first[0] = input_first;
      assign butterfly_re[0] = input_re;
      assign butterfly_im[0] = input_im;
    end else begin : g_from_twiddle
      assign butterfly_first[2*m] = twiddle_first[m-1];
      assign butterfly_re[2*m] = twiddle_re[m-1];
      assign butterfly_im[2*m] = twiddle_im[m-1];
    end
    assign butterfly_first[2*m+1] = stage_first[2*m];
    assign butterfly_re[2*m+1] = stage_re[2*m];
    assign butterfly_im[2*m+1] = stage_im[2*m];
  end

  // butterfly stages
  // The position counter of a stage runs on through idle cycles, so a flag of our own marks
  // positions 0 to 255 from each first sample: the first, and every later one up to the wrap
  // of the counter to 0 while the flag was set the cycle before.
  logic       position_valid [8];
  logic [2:0] stage_clamp_kind [8];

  for (genvar s = 0; s < 8; s++) begin : g_butterfly
    localparam int PHASE_BIT = 7 - s;

    logic previous_valid;
    logic butterfly;
    logic halve;

    assign position_valid[s] = butterfly_first[s] || (previous_valid && stage_position[s] != 8'd0);
    assign butterfly = stage_position[s][PHASE_BIT];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_valid <= 1'b0;
      end else begin
        previous_valid <= position_valid[s];
      end
    end

    // BF2I halves in an inverse transform, BF2II in a forward one and turns its last quarter by
    // swapping the input rails. The turn only permutes the four sums, so their clamps are tested
    // unordered. We pick the swapped sums by the quarter bit of the position rather than by the
    // stage's own turn, as a second reader of that signal makes synthesis rebuild the stage.
    logic straight_clamps;
    logic stage_clamps;

    assign straight_clamps = sums_clamp(delay_read_re[s], delay_read_im[s], butterfly_re[s], butterfly_im[s], halve);

    if (s % 2 == 0) begin : g_first
      assign halve = stage_inverse[s];
      assign stage_clamps = straight_clamps;
    end else begin : g_second
      logic swapped_clamps;

      assign halve = !stage_inverse[s];
      assign swapped_clamps = sums_clamp(delay_read_re[s], delay_read_im[s], butterfly_im[s], butterfly_re[s], halve);
      assign stage_clamps = stage_position[s][PHASE_BIT+1] ? swapped_clamps : straight_clamps;
    end

    // The flag is read with the stage's tag. Position 0 is never a butterfly cycle, so the tag
    // still belongs to the clamping transform in the cycle after.
    logic butterfly_clamps;
    logic clamped;

    assign butterfly_clamps = position_valid[s] && butterfly && stage_clamps;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clamped <= 1'b0;
      end else begin
        clamped <= butterfly_clamps;
      end
    end

    assign stage_clamp_kind[s] = kind_flags(clamped, stage_tag[s][1:0]);
  end

  // twiddle stages
  // A clamp counts only for a word that goes into one of the 256 positions of a transform at the
  // next pair, and words in between must not load the flag, as they are unknown after a reset in
  // a four-state simulation. The first word of a transform is turned by exponent 0, so it can't
  // clamp, and the flag takes the words that follow it while the next BF2I stage runs the
  // transform.
  logic [2:0] twiddle_clamp_kind [3];

  for (genvar m = 0; m < 3; m++) begin : g_twiddle
    logic next_running;
    logic product_clamped;
    logic clamped;

    assign next_running = position_valid[2*m+2] && (stage_position[2*m+2] != 8'd255);

    assign product_clamped = product_clamps(twiddle_rounded_re[m]) || product_clamps(twiddle_rounded_im[m]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clamped <= 1'b0;
      end else begin
        clamped <= product_clamped && next_running;
      end
    end

    // A flagged word sits at the input of the next pair, whose BF2I stage holds the tag of its
    // transform. The twiddle's own tag moves on to the next transform while the last three words
    // of a back-to-back one are still in the multiplier.
    assign twiddle_clamp_kind[m] = kind_flags(clamped, stage_tag[2*m+2][1:0]);
  end

  // one flag per kind
  logic [2:0] any_clamp_kind;

  always_comb begin
    any_clamp_kind = '0;
    for (int s = 0; s < 8; s++) begin
      any_clamp_kind = any_clamp_kind | stage_clamp_kind[s];
    end
    for (int m = 0; m < 3; m++) begin
      any_clamp_kind = any_clamp_kind | twiddle_clamp_kind[m];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_kind <= '0;
    end else begin
      clamp_kind <= any_clamp_kind;
    end
  end

endmodule
