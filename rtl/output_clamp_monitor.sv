// Clamp flag of the kept inverse output samples, for a rail wider than the DAC's 12 bits
module output_clamp_monitor
  import ocr_pkg::*;
#(
  parameter int W = RAIL_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clearing,
  input  logic             result_valid,
  input  logic [TAG_W-1:0] result_tag,
  input  logic [7:0]       result_index,
  input  logic [W-1:0]     result_re,
  input  logic [W-1:0]     result_im,
  output logic             clamped
);

  // the framer's kept samples, before the clamp to 12 bits
  logic kept;
  logic signed [W:0] re_wide;
  logic signed [W:0] im_wide;

  assign kept = result_valid && result_tag[1:0] == KIND_T3 && result_index[0];
  assign re_wide = $signed({result_re[W-1], result_re});
  assign im_wide = $signed({result_im[W-1], result_im});

  function automatic logic sample_clamps(input logic signed [W:0] value);
    return (value > $signed((W+1)'(2047))) || (value < -$signed((W+1)'(2048)));
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamped <= 1'b0;
    end else begin
      clamped <= kept && !clearing && (sample_clamps(re_wide) || sample_clamps(im_wide));
    end
  end

endmodule
