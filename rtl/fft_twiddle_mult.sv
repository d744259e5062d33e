// Complex twiddle multiplier with round-half-up and saturation, three register stages
//
// We form the product with three real multipliers: k1 = c*(re + im), k2 = re*(s - c) and
// k3 = im*(c + s) give re*c - im*s = k1 - k3 and re*s + im*c = k1 + k2, exact in integers.
// The conjugate input turns s into -s by swapping the pre-adder signs. Stage one holds the
// pre-adds, stage two the products and stage three the rounded, saturated sums.
module fft_twiddle_mult #(
  parameter int W = 14
) (
  input  logic         clk,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  input  logic [W-1:0] cos_value,
  input  logic [W-1:0] sin_value,
  input  logic         conjugate,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im,
  output logic [W+3:0] tap_rounded_re,
  output logic [W+3:0] tap_rounded_im
);

  localparam int SUM_W = 2 * W + 2;
  localparam int SHIFT = W - 2;
  localparam int SHIFTED_W = SUM_W - SHIFT;
  localparam logic signed [SUM_W-1:0] HALF = SUM_W'(1) <<< (SHIFT - 1);
  localparam logic signed [SHIFTED_W-1:0] MAX_VALUE = SHIFTED_W'((1 << (W - 1)) - 1);
  localparam logic signed [SHIFTED_W-1:0] MIN_VALUE = -SHIFTED_W'(1 << (W - 1));

  // stage 1: operands and pre-adds
  logic signed [W-1:0] re_1;
  logic signed [W-1:0] im_1;
  logic signed [W:0] rail_sum_1;
  logic signed [W-1:0] cos_1;
  logic signed [W:0] second_1;
  logic signed [W:0] third_1;

  always_ff @(posedge clk) begin
    re_1 <= $signed(in_re);
    im_1 <= $signed(in_im);
    rail_sum_1 <= (W+1)'($signed(in_re)) + (W+1)'($signed(in_im));
    cos_1 <= $signed(cos_value);
    if (conjugate) begin
      second_1 <= -(W+1)'($signed(sin_value)) - (W+1)'($signed(cos_value));
      third_1 <= (W+1)'($signed(cos_value)) - (W+1)'($signed(sin_value));
    end else begin
      second_1 <= (W+1)'($signed(sin_value)) - (W+1)'($signed(cos_value));
      third_1 <= (W+1)'($signed(cos_value)) + (W+1)'($signed(sin_value));
    end
  end

  // stage 2: three products
  logic signed [SUM_W-1:0] common_2;
  logic signed [SUM_W-1:0] second_2;
  logic signed [SUM_W-1:0] third_2;

  always_ff @(posedge clk) begin
    common_2 <= SUM_W'(rail_sum_1 * cos_1);
    second_2 <= SUM_W'(re_1 * second_1);
    third_2 <= SUM_W'(im_1 * third_1);
  end

  // stage 3: sums, rounding and saturation
  logic signed [SUM_W-1:0] sum_re;
  logic signed [SUM_W-1:0] sum_im;
  logic signed [SHIFTED_W-1:0] shifted_re;
  logic signed [SHIFTED_W-1:0] shifted_im;

  assign sum_re = common_2 - third_2 + HALF;
  assign sum_im = common_2 + second_2 + HALF;
  assign shifted_re = SHIFTED_W'(sum_re >>> SHIFT);
  assign shifted_im = SHIFTED_W'(sum_im >>> SHIFT);
  assign tap_rounded_re = shifted_re;
  assign tap_rounded_im = shifted_im;

  always_ff @(posedge clk) begin
    if (shifted_re > MAX_VALUE) begin
      out_re <= MAX_VALUE[W-1:0];
    end else if (shifted_re < MIN_VALUE) begin
      out_re <= MIN_VALUE[W-1:0];
    end else begin
      out_re <= shifted_re[W-1:0];
    end
    if (shifted_im > MAX_VALUE) begin
      out_im <= MAX_VALUE[W-1:0];
    end else if (shifted_im < MIN_VALUE) begin
      out_im <= MIN_VALUE[W-1:0];
    end else begin
      out_im <= shifted_im[W-1:0];
    end
  end

endmodule
