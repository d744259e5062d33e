// Clamp flag of the canceller
//
// We rebuild the canceller's clamp tests here from the operands and sums that it exports, so its
// datapath stays as it is: the error, the gained output, the coefficient update and the ramp
// product. A clamp counts with the valid bit of the stage that it is read in, and an update only
// where it is written back. The flag runs on core_clk, not on the canceller's gated clock.
module canceller_clamp_monitor
  import ocr_pkg::*;
#(
  parameter int W = RAIL_WIDTH
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clearing,

  // stage 5
  input  logic                 error_valid,
  input  logic [W-1:0]         x_re,
  input  logic [W-1:0]         x_im,
  input  logic signed [W+16:0] estimate_re,
  input  logic signed [W+16:0] estimate_im,

  // stage 6
  input  logic                 gain_valid,
  input  logic [W-1:0]         error_re,
  input  logic [W-1:0]         error_im,
  input  logic [9:0]           gain,

  // stage 8
  input  logic                 coef_valid,
  input  logic                 coef_update,
  input  logic signed [39:0]   coef_sum_re,
  input  logic signed [39:0]   coef_sum_im,

  // last stage of the ramp multiplier
  input  logic                 ramp_valid,
  input  logic signed [W+3:0]  ramp_rounded_re,
  input  logic signed [W+3:0]  ramp_rounded_im,

  output logic                 clamped
);

  localparam int WIDE = 40;

  localparam logic signed [WIDE-1:0] RAIL_MAX = WIDE'((1 << (W - 1)) - 1);
  localparam logic signed [WIDE-1:0] RAIL_MIN = -WIDE'(1 << (W - 1));
  localparam logic signed [WIDE-1:0] GAIN_HIGH = WIDE'(256 * (1 << (W - 1)) - 129);
  localparam logic signed [WIDE-1:0] GAIN_LOW = -WIDE'(256 * (1 << (W - 1)) + 128);
  localparam logic signed [WIDE-1:0] COEF_MAX = WIDE'(32767);
  localparam logic signed [WIDE-1:0] COEF_MIN = -WIDE'(32768);

  function automatic logic rail_clamps(input logic signed [WIDE-1:0] value);
    return (value > RAIL_MAX) || (value < RAIL_MIN);
  endfunction

  function automatic logic coef_clamps(input logic signed [WIDE-1:0] value);
    return (value > COEF_MAX) || (value < COEF_MIN);
  endfunction

  // error E = X - rnd(WR, 14), with the offset already in the estimate
  logic signed [WIDE-1:0] error_wide_re;
  logic signed [WIDE-1:0] error_wide_im;
  logic error_clamped;

  assign error_wide_re = WIDE'($signed(x_re)) - WIDE'(estimate_re >>> 14);
  assign error_wide_im = WIDE'($signed(x_im)) - WIDE'(estimate_im >>> 14);
  assign error_clamped = error_valid && (rail_clamps(error_wide_re) || rail_clamps(error_wide_im));

  // gained output rnd(E g, 8), in the stage where the canceller scales the error
  // The limits are those of the rounded product, rnd(p, 8) > RAIL_MAX for p > GAIN_HIGH and
  // below RAIL_MIN for p < GAIN_LOW, so that the test needs no second adder. A bin in
  // bypass runs at unit gain and one outside both channels at gain 0, and neither can clamp.
  logic signed [W+10:0] gain_product_re;
  logic signed [W+10:0] gain_product_im;
  logic gain_clamped;

  assign gain_product_re = $signed(error_re) * $signed({1'b0, gain});
  assign gain_product_im = $signed(error_im) * $signed({1'b0, gain});
  assign gain_clamped = gain_valid && ((WIDE'(gain_product_re) > GAIN_HIGH) || (WIDE'(gain_product_re) < GAIN_LOW) ||
                                       (WIDE'(gain_product_im) > GAIN_HIGH) || (WIDE'(gain_product_im) < GAIN_LOW));

  // coefficient update, only where it is written back
  logic coef_clamped;

  assign coef_clamped = !clearing && coef_valid && coef_update && (coef_clamps(coef_sum_re) || coef_clamps(coef_sum_im));

  // ramp product
  logic ramp_clamped;

  assign ramp_clamped = ramp_valid && (rail_clamps(WIDE'(ramp_rounded_re)) || rail_clamps(WIDE'(ramp_rounded_im)));

  // The gated clock runs at every edge after a cycle in which one of the valid bits is set, and
  // every term is 0 in the other cycles, so core_clk loads the same values that it would load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= error_clamped || gain_clamped || coef_clamped || ramp_clamped;
    end
  end

endmodule
