// Register delay line of DEPTH complex words
module fft_delay_reg #(
  parameter int W = 14,
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  logic [2*W-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= {in_re, in_im};
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign out_re = line[DEPTH-1][2*W-1:W];
  assign out_im = line[DEPTH-1][W-1:0];

endmodule
