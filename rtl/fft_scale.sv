// Optional halving with round-half-up, then saturation to W bits
module fft_scale #(
  parameter int W = 14
) (
  input  logic signed [W:0] value,
  input  logic              halve,
  output logic [W-1:0]      result
);

  localparam logic signed [W:0] MAX_VALUE = (W+1)'((1 << (W - 1)) - 1);
  localparam logic signed [W:0] MIN_VALUE = -(W+1)'(1 << (W - 1));

  logic signed [W+1:0] rounded;
  logic signed [W:0] scaled;

  assign rounded = (W+2)'(value) + (W+2)'(1);
  assign scaled = halve ? rounded[W+1:1] : value;

  always_comb begin
    if (scaled > MAX_VALUE) begin
      result = MAX_VALUE[W-1:0];
    end else if (scaled < MIN_VALUE) begin
      result = MIN_VALUE[W-1:0];
    end else begin
      result = scaled[W-1:0];
    end
  end

endmodule
