// First butterfly of a radix-2^2 stage pair, single-path delay feedback
//
// In the first half of every 2*DELAY window the input fills the delay line while the
// stored differences of the previous window leave. In the second half the stage adds and
// subtracts the delayed and the current sample, sends the sum out and stores the
// difference. Inverse transforms scale by one half here, forward transforms do not.
module fft_bf2i #(
  parameter int W = 14,
  parameter int DELAY = 128,
  parameter int TAG_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_first,
  input  logic             in_inverse,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [W-1:0]     in_re,
  input  logic [W-1:0]     in_im,
  output logic             out_first_next,
  output logic             out_first,
  output logic             out_inverse,
  output logic [TAG_W-1:0] out_tag,
  output logic [W-1:0]     out_re,
  output logic [W-1:0]     out_im,
  output logic [W-1:0]     delay_write_re,
  output logic [W-1:0]     delay_write_im,
  input  logic [W-1:0]     delay_read_re,
  input  logic [W-1:0]     delay_read_im,
  output logic [7:0]       tap_position
);

  localparam int PHASE_BIT = $clog2(DELAY);

  logic [7:0] position;
  logic inverse;

  fft_stage_control #(
    .DELAY(DELAY),
    .TAG_W(TAG_W)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .in_first(in_first),
    .in_inverse(in_inverse),
    .in_tag(in_tag),
    .position(position),
    .inverse(inverse),
    .out_first_next(out_first_next),
    .out_first(out_first),
    .out_tag(out_tag)
  );

  assign out_inverse = inverse;
  assign tap_position = position;

  // exact sum and difference
  logic signed [W:0] sum_re;
  logic signed [W:0] sum_im;
  logic signed [W:0] difference_re;
  logic signed [W:0] difference_im;

  assign sum_re = (W+1)'($signed(delay_read_re)) + (W+1)'($signed(in_re));
  assign sum_im = (W+1)'($signed(delay_read_im)) + (W+1)'($signed(in_im));
  assign difference_re = (W+1)'($signed(delay_read_re)) - (W+1)'($signed(in_re));
  assign difference_im = (W+1)'($signed(delay_read_im)) - (W+1)'($signed(in_im));

  // scaling and saturation
  logic [W-1:0] scaled_sum_re;
  logic [W-1:0] scaled_sum_im;
  logic [W-1:0] scaled_difference_re;
  logic [W-1:0] scaled_difference_im;

  fft_scale #(.W(W)) u_scale_sum_re (.value(sum_re), .halve(inverse), .result(scaled_sum_re));
  fft_scale #(.W(W)) u_scale_sum_im (.value(sum_im), .halve(inverse), .result(scaled_sum_im));
  fft_scale #(.W(W)) u_scale_difference_re (.value(difference_re), .halve(inverse), .result(scaled_difference_re));
  fft_scale #(.W(W)) u_scale_difference_im (.value(difference_im), .halve(inverse), .result(scaled_difference_im));

  // fill or butterfly
  logic butterfly;

  assign butterfly = position[PHASE_BIT];

  always_comb begin
    if (butterfly) begin
      delay_write_re = scaled_difference_re;
      delay_write_im = scaled_difference_im;
    end else begin
      delay_write_re = in_re;
      delay_write_im = in_im;
    end
  end

  always_ff @(posedge clk) begin
    if (butterfly) begin
      out_re <= scaled_sum_re;
      out_im <= scaled_sum_im;
    end else begin
      out_re <= delay_read_re;
      out_im <= delay_read_im;
    end
  end

endmodule
