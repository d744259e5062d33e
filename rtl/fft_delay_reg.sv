// Register delay line of DEPTH complex words, a circular buffer with a clock gate per word
module fft_delay_reg #(
  parameter int W = 14,
  parameter int DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  logic [2*W-1:0] line_out;

  if (DEPTH == 1) begin : g_register
    logic [2*W-1:0] word;

    always_ff @(posedge clk) begin
      word <= {in_re, in_im};
    end

    assign line_out = word;
  end else begin : g_buffer
    localparam int POINTER_W = $clog2(DEPTH);

    if (DEPTH != 1 << POINTER_W) begin : g_bad_depth
      $error("fft_delay_reg needs DEPTH to be a power of two");
    end

    // write pointer
    logic [POINTER_W-1:0] pointer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else begin
        pointer <= pointer + 1'b1;
      end
    end

    // write bus by pairs of words
    // A pair's bus is held at zero while the pointer is in another pair, so that only the data
    // pins of the pair being written see the input move.
    localparam int GROUP = (DEPTH > 2) ? 2 : DEPTH;
    localparam int GROUPS = DEPTH / GROUP;
    localparam int GROUP_W = $clog2(GROUP);

    logic [2*W-1:0] group_bus [GROUPS];

    if (GROUPS == 1) begin : g_whole_bus
      assign group_bus[0] = {in_re, in_im};
    end else begin : g_group_bus
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic group_selected;

        assign group_selected = pointer[POINTER_W-1:GROUP_W] == (POINTER_W - GROUP_W)'(g);
        assign group_bus[g] = {in_re, in_im} & {2*W{group_selected}};
      end
    end

    // words
    logic [2*W-1:0] line [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_word
      logic selected;
      logic word_clk;
      logic [2*W-1:0] word;

      assign selected = pointer == POINTER_W'(i);

      clock_gate u_gate (
        .clk(clk),
        .enable(selected),
        .test_enable(test_enable),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= group_bus[i / GROUP];
      end

      assign line[i] = word;
    end

    assign line_out = line[pointer];
  end

  assign out_re = line_out[2*W-1:W];
  assign out_im = line_out[W-1:0];

endmodule
