// Twiddle multiplication after stage pair PAIR
//
// A position counter restarts one cycle ahead of the first sample of each transform, so
// the registered table output meets its sample at the multiplier. The exponent of
// position p in a sub-block of L = 256 / 4^PAIR samples is (p mod L/4) times the
// bit-reversed quarter index, scaled by 4^PAIR. Inverse transforms use the conjugate.
module fft_twiddle_stage #(
  parameter int W = 14,
  parameter int PAIR = 0,
  parameter int TAG_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_first_next,
  input  logic             in_first,
  input  logic             in_inverse,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [W-1:0]     in_re,
  input  logic [W-1:0]     in_im,
  output logic             out_first,
  output logic             out_inverse,
  output logic [TAG_W-1:0] out_tag,
  output logic [W-1:0]     out_re,
  output logic [W-1:0]     out_im,
  output logic [W+3:0]     tap_rounded_re,
  output logic [W+3:0]     tap_rounded_im
);

  import ocr_pkg::TMUL_LATENCY;

  localparam int QUARTER_BITS = 6 - 2 * PAIR;

  // position of the sample at the multiplier input
  logic [7:0] position;
  logic [7:0] position_next;

  assign position_next = in_first_next ? 8'd0 : position + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else begin
      position <= position_next;
    end
  end

  // exponent of the next sample
  logic [1:0] quarter;
  logic [QUARTER_BITS-1:0] offset;
  logic [7:0] product;
  logic [7:0] exponent;

  assign quarter = position_next[QUARTER_BITS+1:QUARTER_BITS];
  assign offset = position_next[QUARTER_BITS-1:0];

  always_comb begin
    case (quarter)
      2'd1: product = 8'(offset) << 1;
      2'd2: product = 8'(offset);
      2'd3: product = 8'(offset) + (8'(offset) << 1);
      default: product = 8'd0;
    endcase
  end

  assign exponent = product << (2 * PAIR);

  // direction and tag of the transform at the multiplier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_inverse <= 1'b0;
      out_tag <= '0;
    end else if (in_first_next) begin
      out_inverse <= in_inverse;
      out_tag <= in_tag;
    end
  end

  // table and multiplier
  logic [W-1:0] cos_value;
  logic [W-1:0] sin_value;

  fft_twiddle_rom #(
    .W(W)
  ) u_rom (
    .clk(clk),
    .exponent(exponent),
    .cos_value(cos_value),
    .sin_value(sin_value)
  );

  fft_twiddle_mult #(
    .W(W)
  ) u_mult (
    .clk(clk),
    .in_re(in_re),
    .in_im(in_im),
    .cos_value(cos_value),
    .sin_value(sin_value),
    .conjugate(out_inverse),
    .out_re(out_re),
    .out_im(out_im),
    .tap_rounded_re(tap_rounded_re),
    .tap_rounded_im(tap_rounded_im)
  );

  // first marker follows the multiplier pipeline
  logic [TMUL_LATENCY-1:0] first_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[TMUL_LATENCY-2:0], in_first};
    end
  end

  assign out_first = first_pipe[TMUL_LATENCY-1];

endmodule
