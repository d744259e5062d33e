// Overlap-save framer: sample memories around the transform engine.
// ADC samples are written into rx_block_ram (x[i] at i mod 256) and T1 reads the last 256 of them.
// The kept half of each inverse result (odd stream positions) goes into out_half_ram (y[j] at
// j mod 256), which feeds the DAC FIFO one sample per ADC arrival and, once T3 has written its last
// kept word, is copied into history_ram (y[j] at j mod 512), where T2 reads the reference block.
module framer
  import ocr_pkg::*;
#(
  parameter int W = RAIL_WIDTH
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             adc_empty,
  output logic             adc_pop,
  input  logic [23:0]      adc_sample,
  input  logic             dac_full,
  output logic             dac_push,
  output logic [23:0]      dac_sample,
  input  logic             fence,

  input  logic             clearing,
  input  logic [8:0]       clear_address,
  input  logic             slot_valid,
  input  logic [1:0]       slot_kind,
  input  logic [7:0]       slot_index,
  input  logic [15:0]      slot_block,
  input  logic [7:0]       bulk_delay,
  input  logic             play_armed,

  input  logic             result_valid,
  input  logic [TAG_W-1:0] result_tag,
  input  logic [7:0]       result_index,
  input  logic [W-1:0]     result_re,
  input  logic [W-1:0]     result_im,

  output logic [23:0]      received_sample,
  output logic [23:0]      reference_sample,

  // memory self-test
  input  logic             core_rst_n,
  input  mbist_command_t   mbist_command,
  output mbist_result_t    mbist_result
);

  mbist_result_t rx_block_result;
  mbist_result_t out_half_result;
  mbist_result_t history_result;

  assign mbist_result = rx_block_result | out_half_result | history_result;


  // ADC side
  logic       rx_write_enable;
  logic [7:0] rx_write_address;
  logic [23:0] rx_write_data;
  logic [7:0] sample_count;

  assign adc_pop = !clearing && !fence && !adc_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_write_enable <= 1'b0;
      sample_count <= '0;
    end else begin
      rx_write_enable <= clearing | adc_pop;
      if (adc_pop) begin
        sample_count <= sample_count + 8'd1;
      end
    end
  end

  // write registers load about once in seven cycles, so they sit behind a clock gate
  logic rx_write_clock;

  clock_gate rx_write_gate (
    .clk(clk),
    .enable(clearing | adc_pop),
    .test_enable(test_enable),
    .gated_clk(rx_write_clock)
  );

  always_ff @(posedge rx_write_clock) begin
    if (clearing) begin
      rx_write_address <= clear_address[7:0];
      rx_write_data <= '0;
    end else begin
      rx_write_address <= sample_count;
      rx_write_data <= adc_sample;
    end
  end

  // T1 reads x[128(n-1) + i] at address (128(n+1) + i) mod 256
  logic       t1_read;
  logic       rx_read_enable;
  logic [7:0] rx_read_address;
  logic [31:0] rx_read_data;

  assign t1_read = slot_valid && slot_kind == KIND_T1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_read_enable <= 1'b0;
    end else begin
      rx_read_enable <= t1_read;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_read) begin
      rx_read_address <= {~slot_block[0] ^ slot_index[7], slot_index[6:0]};
    end
  end

  sram_2p_256x32 #(
    .MBIST_INDEX(0),
    .FUNCTIONAL_WIDTH($bits(rx_write_data))
  ) rx_block_ram (
    .clk(clk),
    .write_enable(rx_write_enable),
    .write_address(rx_write_address),
    .write_data({8'd0, rx_write_data}),
    .read_enable(rx_read_enable),
    .read_address(rx_read_address),
    .read_data(rx_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(rx_block_result)
  );

  assign received_sample = rx_read_data[23:0];

  // inverse result clamped to 12 bits
  logic signed [W:0] re_wide;
  logic signed [W:0] im_wide;
  logic [11:0]       re_sample;
  logic [11:0]       im_sample;

  assign re_wide = $signed({result_re[W-1], result_re});
  assign im_wide = $signed({result_im[W-1], result_im});

  function automatic logic [11:0] saturate(input logic signed [W:0] value);
    if (value > $signed((W+1)'(2047))) begin
      return 12'h7ff;
    end else if (value < -$signed((W+1)'(2048))) begin
      return 12'h800;
    end else begin
      return value[11:0];
    end
  endfunction

  assign re_sample = saturate(re_wide);
  assign im_sample = saturate(im_wide);

  // kept half of T3: stream position p odd is time 128 + m with m = br7(p >> 1)
  logic       kept;
  logic       last_kept;
  logic [6:0] kept_word;
  logic       out_write_enable;
  logic [7:0] out_write_address;
  logic [23:0] out_write_data;

  assign kept = result_valid && result_tag[1:0] == KIND_T3 && result_index[0];
  assign last_kept = kept && result_index == 8'd255;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      kept_word[bit_index] = result_index[7 - bit_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write_enable <= 1'b0;
    end else begin
      out_write_enable <= clearing | kept;
    end
  end

  logic out_write_clock;

  clock_gate out_write_gate (
    .clk(clk),
    .enable(clearing | kept),
    .test_enable(test_enable),
    .gated_clk(out_write_clock)
  );

  always_ff @(posedge out_write_clock) begin
    if (clearing) begin
      out_write_address <= clear_address[7:0];
      out_write_data <= '0;
    end else begin
      out_write_address <= {result_tag[2], kept_word};
      out_write_data <= {re_sample, im_sample};
    end
  end

  // playback and history copy share the read port, playback first
  logic       play_read;
  logic [7:0] play_count;
  logic [2:0] play_pipe;
  logic       history_guard;
  logic       copy_active;
  logic       copy_issue;
  logic [1:0] copy_half;
  logic [6:0] copy_read_index;
  logic [6:0] copy_write_index;
  logic [2:0] copy_pipe;
  logic       out_read_enable;
  logic [7:0] out_read_address;
  logic [31:0] out_read_data;

  assign play_read = adc_pop && play_armed;

  // A copy read issued now writes history_ram four cycles later, so it is held off while that
  // write could meet a T2 read (T2 reads at slot + 1, slots 512 to 767).
  assign history_guard = slot_valid &&
                         ((slot_kind == KIND_T3 && slot_index >= 8'd252) ||
                          (slot_kind == KIND_T2 && slot_index <= 8'd253));
  assign copy_issue = copy_active && !play_read && !history_guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_count <= '0;
      play_pipe <= '0;
      copy_active <= 1'b0;
      copy_half <= '0;
      copy_read_index <= '0;
      copy_write_index <= '0;
      copy_pipe <= '0;
      out_read_enable <= 1'b0;
    end else begin
      if (play_read) begin
        play_count <= play_count + 8'd1;
      end
      play_pipe <= {play_pipe[1:0], play_read};

      if (last_kept) begin
        copy_active <= 1'b1;
        copy_half <= result_tag[3:2];
        copy_read_index <= '0;
        copy_write_index <= '0;
      end else begin
        if (copy_issue) begin
          copy_read_index <= copy_read_index + 7'd1;
          if (copy_read_index == 7'd127) begin
            copy_active <= 1'b0;
          end
        end
        if (copy_pipe[2]) begin
          copy_write_index <= copy_write_index + 7'd1;
        end
      end
      copy_pipe <= {copy_pipe[1:0], copy_issue};

      out_read_enable <= play_read | copy_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (play_read) begin
      out_read_address <= play_count;
    end else if (copy_issue) begin
      out_read_address <= {copy_half[0], copy_read_index};
    end
  end

  sram_2p_256x32 #(
    .MBIST_INDEX(5),
    .FUNCTIONAL_WIDTH($bits(out_write_data))
  ) out_half_ram (
    .clk(clk),
    .write_enable(out_write_enable),
    .write_address(out_write_address),
    .write_data({8'd0, out_write_data}),
    .read_enable(out_read_enable),
    .read_address(out_read_address),
    .read_data(out_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(out_half_result)
  );

  assign dac_push = play_pipe[2] && !fence && !dac_full;
  assign dac_sample = out_read_data[23:0];

  // history port: clearing, T2 reads, copy writes
  logic       t2_read;
  logic [8:0] t2_base;
  logic       history_enable;
  logic       history_write_enable;
  logic [8:0] history_address;
  logic [23:0] history_write_data;
  logic [31:0] history_read_data;

  assign t2_read = slot_valid && slot_kind == KIND_T2;

  // ref[i] = y[128(n-1) - HIST_LAG - BULK + i], set up while T3(n-1) runs
  logic base_clk;

  clock_gate u_base_gate (
    .clk(clk),
    .enable(slot_valid && slot_kind == KIND_T3 && slot_index == 8'd0),
    .test_enable(test_enable),
    .gated_clk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    t2_base <= {slot_block[1:0], 7'd0} - 9'(HIST_LAG) - {1'b0, bulk_delay};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_enable <= 1'b0;
      history_write_enable <= 1'b0;
    end else begin
      history_enable <= clearing | t2_read | copy_pipe[2];
      history_write_enable <= clearing | (copy_pipe[2] & ~t2_read);
    end
  end

  always_ff @(posedge clk) begin
    if (clearing) begin
      history_address <= clear_address;
    end else if (t2_read) begin
      history_address <= t2_base + 9'(slot_index);
    end else if (copy_pipe[2]) begin
      history_address <= {copy_half, copy_write_index};
    end
  end

  logic history_data_clk;

  clock_gate u_history_data_gate (
    .clk(clk),
    .enable(clearing | (copy_pipe[2] & ~t2_read)),
    .test_enable(test_enable),
    .gated_clk(history_data_clk)
  );

  always_ff @(posedge history_data_clk) begin
    if (clearing) begin
      history_write_data <= '0;
    end else begin
      history_write_data <= out_read_data[23:0];
    end
  end

  sram_1p_512x32 #(
    .MBIST_INDEX(8),
    .FUNCTIONAL_WIDTH($bits(history_write_data))
  ) history_ram (
    .clk(clk),
    .enable(history_enable),
    .write_enable(history_write_enable),
    .address(history_address),
    .write_data({8'd0, history_write_data}),
    .read_data(history_read_data),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .mbist_command(mbist_command),
    .mbist_result(history_result)
  );

  assign reference_sample = history_read_data[23:0];

`ifndef SYNTHESIS
  // Sample-index shadows of the three memories. Every read is checked against the index it must
  // return, which covers the playback order, the copy order (every history write of a word follows
  // its out_half_ram write) and the rx_block_ram overwrite window. Every playback read is also
  // checked against the ADC pop that it comes with, x[255 + PLAY_LEAD + j] for y[j].
  localparam int CLEARED = -1000000;

  int rx_shadow [256];
  int out_shadow [256];
  int history_shadow [512];
  int sample_model;
  int play_model;
  int result_block_model;
  int copy_block_model;
  int rx_write_tag;
  int rx_read_expected;
  int out_write_tag;
  int out_read_expected;
  int history_write_tag;
  int history_read_expected;
  logic out_read_is_copy;

  initial begin
    sample_model = 0;
    play_model = 0;
    result_block_model = -2;
    copy_block_model = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sample_model = 0;
      play_model = 0;
      result_block_model = -2;
    end else begin
      // accesses of the cycle that ends here
      if (rx_write_enable && rx_read_enable && rx_write_address == rx_read_address) begin
        $error("rx_block_ram read and write of one address in one cycle");
      end
      if (out_write_enable && out_read_enable && out_write_address == out_read_address) begin
        $error("out_half_ram read and write of one address in one cycle");
      end
      if (rx_read_enable && rx_shadow[rx_read_address] != rx_read_expected &&
          !(rx_read_expected < 0 && rx_shadow[rx_read_address] == CLEARED)) begin
        $error("T1 read x[%0d] found x[%0d]", rx_read_expected, rx_shadow[rx_read_address]);
      end
      if (out_read_enable && out_shadow[out_read_address] != out_read_expected) begin
        $error("%s read y[%0d] found y[%0d]", out_read_is_copy ? "history copy" : "playback",
               out_read_expected, out_shadow[out_read_address]);
      end
      if (history_enable && !history_write_enable && history_shadow[history_address] != history_read_expected &&
          !(history_read_expected < 0 && history_shadow[history_address] == CLEARED)) begin
        $error("T2 read y[%0d] found y[%0d]", history_read_expected, history_shadow[history_address]);
      end
      if (rx_write_enable) begin
        rx_shadow[rx_write_address] = rx_write_tag;
      end
      if (out_write_enable) begin
        out_shadow[out_write_address] = out_write_tag;
      end
      if (history_enable && history_write_enable) begin
        history_shadow[history_address] = history_write_tag;
      end

      // requests made in the cycle that ends here
      if (t2_read && copy_pipe[2]) begin
        $error("history copy write meets a T2 read");
      end
      if (last_kept && copy_active) begin
        $error("history copy of the previous half not finished");
      end
      if (play_pipe[2] && !fence && dac_full) begin
        $error("DAC FIFO full at a playback push");
      end
      if (result_valid && result_tag[1:0] == KIND_T3 && result_index == 8'd0) begin
        result_block_model = result_block_model + 1;
        if (result_block_model[3:0] != result_tag[TAG_W-1:2]) begin
          $error("T3 result tag block %0d, expected %0d", result_tag[TAG_W-1:2], result_block_model);
        end
      end

      if (clearing) begin
        rx_write_tag <= CLEARED;
        out_write_tag <= CLEARED;
        history_write_tag <= CLEARED;
      end else begin
        if (adc_pop) begin
          rx_write_tag <= sample_model;
          if (play_read && sample_model != 255 + PLAY_LEAD + play_model) begin
            $error("playback read y[%0d] with x[%0d], expected with x[%0d]", play_model, sample_model,
                   255 + PLAY_LEAD + play_model);
          end
          if (!play_armed && sample_model >= 255 + PLAY_LEAD) begin
            $error("x[%0d] popped before playback is armed", sample_model);
          end
          sample_model = sample_model + 1;
        end
        if (kept) begin
          out_write_tag <= 128 * result_block_model + int'(kept_word);
        end
        if (copy_pipe[2]) begin
          history_write_tag <= 128 * copy_block_model + int'(copy_write_index);
        end
      end
      if (t1_read) begin
        rx_read_expected <= 128 * (int'($signed(slot_block)) - 1) + int'(slot_index);
      end
      if (play_read) begin
        out_read_expected <= play_model;
        out_read_is_copy <= 1'b0;
        play_model = play_model + 1;
      end else if (copy_issue) begin
        out_read_expected <= 128 * copy_block_model + int'(copy_read_index);
        out_read_is_copy <= 1'b1;
      end
      if (t2_read) begin
        history_read_expected <= 128 * (int'($signed(slot_block)) - 1) - HIST_LAG - int'(bulk_delay) + int'(slot_index);
      end
      if (last_kept) begin
        copy_block_model = result_block_model;
      end
    end
  end
`endif

endmodule
