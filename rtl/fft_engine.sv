// Streaming 256-point radix-2^2 transform engine, forward or inverse per transform
//
// Eight single-path delay-feedback butterflies run in four stage pairs with a twiddle
// multiplier after each of the first three, and results leave in bit-reversed order. The
// pipeline shifts every cycle, valid or not, so a transform drains fully through idle
// cycles. The first marker, direction and tag follow the data stage by stage, and each
// stage switches its scaling and twiddles when the first sample of a new transform reaches
// it. Because a transform is always 256 consecutive samples, the output valid flag and index
// are rebuilt from the last stage's first marker. A monitor beside the stages flags every clamp
// of a scaler or twiddle product by the kind of its transform.
module fft_engine
  import ocr_pkg::*;
#(
  parameter int W = RAIL_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_inverse,
  input  logic [TAG_W-1:0] in_tag,
  input  logic [W-1:0]     in_re,
  input  logic [W-1:0]     in_im,
  output logic             out_valid,
  output logic             out_first,
  output logic             out_inverse,
  output logic [TAG_W-1:0] out_tag,
  output logic [7:0]       out_index,
  output logic [W-1:0]     out_re,
  output logic [W-1:0]     out_im,
  output logic [2:0]       clamp_kind,

  // memory self-test
  input  logic             core_rst_n,
  input  mbist_command_t   mbist_command,
  output mbist_result_t    mbist_result
);

  mbist_result_t delay128_result;
  mbist_result_t delay64_result;

  assign mbist_result = delay128_result | delay64_result;


  // input register
  logic input_first;
  logic input_inverse;
  logic [TAG_W-1:0] input_tag;
  logic [W-1:0] input_re;
  logic [W-1:0] input_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_first <= 1'b0;
    end else begin
      input_first <= in_valid && in_first;
    end
  end

  always_ff @(posedge clk) begin
    input_inverse <= in_inverse;
    input_tag <= in_tag;
    input_re <= in_re;
    input_im <= in_im;
  end

  // stage signals, index s = 0..7
  logic             stage_first_next [8];
  logic             stage_first [8];
  logic             stage_inverse [8];
  logic [TAG_W-1:0] stage_tag [8];
  logic [W-1:0]     stage_re [8];
  logic [W-1:0]     stage_im [8];
  logic [W-1:0]     delay_write_re [8];
  logic [W-1:0]     delay_write_im [8];
  logic [W-1:0]     delay_read_re [8];
  logic [W-1:0]     delay_read_im [8];
  logic [7:0]       stage_position [8];

  // twiddle outputs, index m = 0..2
  logic             twiddle_first [3];
  logic             twiddle_inverse [3];
  logic [TAG_W-1:0] twiddle_tag [3];
  logic [W-1:0]     twiddle_re [3];
  logic [W-1:0]     twiddle_im [3];
  logic [W+3:0]     twiddle_rounded_re [3];
  logic [W+3:0]     twiddle_rounded_im [3];

  // stage pairs
  for (genvar m = 0; m < 4; m++) begin : g_pair
    localparam int FIRST_DELAY = 128 >> (2 * m);
    localparam int SECOND_DELAY = 64 >> (2 * m);

    logic             pair_first;
    logic             pair_inverse;
    logic [TAG_W-1:0] pair_tag;
    logic [W-1:0]     pair_re;
    logic [W-1:0]     pair_im;

    if (m == 0) begin : g_from_input
      assign pair_first = input_first;
      assign pair_inverse = input_inverse;
      assign pair_tag = input_tag;
      assign pair_re = input_re;
      assign pair_im = input_im;
    end else begin : g_from_twiddle
      assign pair_first = twiddle_first[m-1];
      assign pair_inverse = twiddle_inverse[m-1];
      assign pair_tag = twiddle_tag[m-1];
      assign pair_re = twiddle_re[m-1];
      assign pair_im = twiddle_im[m-1];
    end

    fft_bf2i #(
      .W(W),
      .DELAY(FIRST_DELAY),
      .TAG_W(TAG_W)
    ) u_bf2i (
      .clk(clk),
      .rst_n(rst_n),
      .in_first(pair_first),
      .in_inverse(pair_inverse),
      .in_tag(pair_tag),
      .in_re(pair_re),
      .in_im(pair_im),
      .out_first_next(stage_first_next[2*m]),
      .out_first(stage_first[2*m]),
      .out_inverse(stage_inverse[2*m]),
      .out_tag(stage_tag[2*m]),
      .out_re(stage_re[2*m]),
      .out_im(stage_im[2*m]),
      .delay_write_re(delay_write_re[2*m]),
      .delay_write_im(delay_write_im[2*m]),
      .delay_read_re(delay_read_re[2*m]),
      .delay_read_im(delay_read_im[2*m]),
      .tap_position(stage_position[2*m])
    );

    fft_bf2ii #(
      .W(W),
      .DELAY(SECOND_DELAY),
      .TAG_W(TAG_W)
    ) u_bf2ii (
      .clk(clk),
      .rst_n(rst_n),
      .in_first(stage_first[2*m]),
      .in_inverse(stage_inverse[2*m]),
      .in_tag(stage_tag[2*m]),
      .in_re(stage_re[2*m]),
      .in_im(stage_im[2*m]),
      .out_first_next(stage_first_next[2*m+1]),
      .out_first(stage_first[2*m+1]),
      .out_inverse(stage_inverse[2*m+1]),
      .out_tag(stage_tag[2*m+1]),
      .out_re(stage_re[2*m+1]),
      .out_im(stage_im[2*m+1]),
      .delay_write_re(delay_write_re[2*m+1]),
      .delay_write_im(delay_write_im[2*m+1]),
      .delay_read_re(delay_read_re[2*m+1]),
      .delay_read_im(delay_read_im[2*m+1]),
      .tap_position(stage_position[2*m+1])
    );

    if (m < 3) begin : g_twiddle
      fft_twiddle_stage #(
        .W(W),
        .PAIR(m),
        .TAG_W(TAG_W)
      ) u_twiddle (
        .clk(clk),
        .rst_n(rst_n),
        .in_first_next(stage_first_next[2*m+1]),
        .in_first(stage_first[2*m+1]),
        .in_inverse(stage_inverse[2*m+1]),
        .in_tag(stage_tag[2*m+1]),
        .in_re(stage_re[2*m+1]),
        .in_im(stage_im[2*m+1]),
        .out_first(twiddle_first[m]),
        .out_inverse(twiddle_inverse[m]),
        .out_tag(twiddle_tag[m]),
        .out_re(twiddle_re[m]),
        .out_im(twiddle_im[m]),
        .tap_rounded_re(twiddle_rounded_re[m]),
        .tap_rounded_im(twiddle_rounded_im[m])
      );
    end
  end

  // 128- and 64-word delay lines in SRAM
  logic        delay128_write_enable;
  logic [7:0]  delay128_write_address;
  logic [31:0] delay128_write_data;
  logic        delay128_read_enable;
  logic [7:0]  delay128_read_address;
  logic [31:0] delay128_read_data;

  fft_delay_sram #(
    .W(W),
    .DEPTH(128)
  ) u_delay128 (
    .clk(clk),
    .rst_n(rst_n),
    .in_first(input_first),
    .in_re(delay_write_re[0]),
    .in_im(delay_write_im[0]),
    .out_re(delay_read_re[0]),
    .out_im(delay_read_im[0]),
    .write_enable(delay128_write_enable),
    .write_address(delay128_write_address),
    .write_data(delay128_write_data),
    .read_enable(delay128_read_enable),
    .read_address(delay128_read_address),
    .read_data(delay128_read_data)
  );

  sram_2p_256x32 #(
    .MBIST_INDEX(1),
    .FUNCTIONAL_WIDTH(2 * W)
  ) delay128_ram (
    .clk(clk),
    .write_enable(delay128_write_enable),
    .write_address(delay128_write_address),
    .write_data(delay128_write_data),
    .read_enable(delay128_read_enable),
    .read_address(delay128_read_address),
    .read_data(delay128_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(delay128_result)
  );

  logic        delay64_write_enable;
  logic [7:0]  delay64_write_address;
  logic [31:0] delay64_write_data;
  logic        delay64_read_enable;
  logic [7:0]  delay64_read_address;
  logic [31:0] delay64_read_data;

  fft_delay_sram #(
    .W(W),
    .DEPTH(64)
  ) u_delay64 (
    .clk(clk),
    .rst_n(rst_n),
    .in_first(stage_first[0]),
    .in_re(delay_write_re[1]),
    .in_im(delay_write_im[1]),
    .out_re(delay_read_re[1]),
    .out_im(delay_read_im[1]),
    .write_enable(delay64_write_enable),
    .write_address(delay64_write_address),
    .write_data(delay64_write_data),
    .read_enable(delay64_read_enable),
    .read_address(delay64_read_address),
    .read_data(delay64_read_data)
  );

  sram_2p_256x32 #(
    .MBIST_INDEX(2),
    .FUNCTIONAL_WIDTH(2 * W)
  ) delay64_ram (
    .clk(clk),
    .write_enable(delay64_write_enable),
    .write_address(delay64_write_address),
    .write_data(delay64_write_data),
    .read_enable(delay64_read_enable),
    .read_address(delay64_read_address),
    .read_data(delay64_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(delay64_result)
  );

  // 32- to 1-word delay lines in registers
  for (genvar s = 2; s < 8; s++) begin : g_delay
    fft_delay_reg #(
      .W(W),
      .DEPTH(128 >> s)
    ) u_delay (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .in_re(delay_write_re[s]),
      .in_im(delay_write_im[s]),
      .out_re(delay_read_re[s]),
      .out_im(delay_read_im[s])
    );
  end

  // output position, direction and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_index <= '0;
      out_inverse <= 1'b0;
      out_tag <= '0;
    end else begin
      if (stage_first_next[7]) begin
        out_valid <= 1'b1;
        out_index <= '0;
        out_inverse <= stage_inverse[7];
        out_tag <= stage_tag[7];
      end else begin
        out_valid <= out_valid && (out_index != 8'd255);
        out_index <= out_index + 8'd1;
      end
    end
  end

  assign out_first = stage_first[7];
  assign out_re = stage_re[7];
  assign out_im = stage_im[7];

  // clamp flags by transform kind
  fft_clamp_monitor #(
    .W(W)
  ) u_clamp_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .input_first(input_first),
    .input_re(input_re),
    .input_im(input_im),
    .stage_first(stage_first),
    .stage_inverse(stage_inverse),
    .stage_tag(stage_tag),
    .stage_position(stage_position),
    .stage_re(stage_re),
    .stage_im(stage_im),
    .delay_read_re(delay_read_re),
    .delay_read_im(delay_read_im),
    .twiddle_first(twiddle_first),
    .twiddle_re(twiddle_re),
    .twiddle_im(twiddle_im),
    .twiddle_rounded_re(twiddle_rounded_re),
    .twiddle_rounded_im(twiddle_rounded_im),
    .clamp_kind(clamp_kind)
  );

`ifndef SYNTHESIS
  // input framing: 256 valid cycles from each first sample, none in between
  logic [8:0] input_remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_remaining <= '0;
    end else if (in_valid && in_first) begin
      input_remaining <= 9'd255;
    end else if (input_remaining != 9'd0) begin
      input_remaining <= input_remaining - 9'd1;
    end
  end

  // Checks start after the first reset: from a random start the registered reset can read
  // high until the first clock edge, with the state behind it still random.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  input_framing: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    in_valid == (in_first || input_remaining != 9'd0))
  else $error("engine input breaks the 256-sample framing");

  first_during_transform: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(in_valid && in_first && input_remaining != 9'd0))
  else $error("engine input starts a transform inside another");
`endif

endmodule
