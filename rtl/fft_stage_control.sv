// Position counter and transform marker of one butterfly stage
//
// The counter restarts at the first sample of a transform and then runs freely, so a
// stage keeps draining its delay line through idle cycles. The first marker, direction
// and tag are held from the input first sample and released with the output of position
// zero, DELAY + 1 cycles later, which is before the next transform can arrive.
module fft_stage_control #(
  parameter int DELAY = 128,
  parameter int TAG_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_first,
  input  logic             in_inverse,
  input  logic [TAG_W-1:0] in_tag,
  output logic [7:0]       position,
  output logic             inverse,
  output logic             out_first_next,
  output logic             out_first,
  output logic [TAG_W-1:0] out_tag
);

  logic [7:0] count;
  logic armed;

  assign position = in_first ? 8'd0 : count;
  assign out_first_next = armed && (position == 8'(DELAY));

  // input position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= position + 8'd1;
    end
  end

  // marker held until position zero leaves the stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      out_first <= 1'b0;
      inverse <= 1'b0;
      out_tag <= '0;
    end else begin
      armed <= in_first || (armed && !out_first_next);
      out_first <= out_first_next;
      if (in_first) begin
        inverse <= in_inverse;
        out_tag <= in_tag;
      end
    end
  end

endmodule
