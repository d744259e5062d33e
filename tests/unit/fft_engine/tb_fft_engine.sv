// Unit testbench of the transform engine against golden vectors
module tb_fft_engine;

  import ocr_pkg::*;

  parameter int W = RAIL_WIDTH;
  localparam int DRAIN_CYCLES = ENGINE_LATENCY + 600;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_inverse = 1'b0;
  logic [TAG_W-1:0] in_tag = '0;
  logic [W-1:0] in_re = '0;
  logic [W-1:0] in_im = '0;
  logic out_valid;
  logic out_first;
  logic out_inverse;
  logic [TAG_W-1:0] out_tag;
  logic [7:0] out_index;
  logic [W-1:0] out_re;
  logic [W-1:0] out_im;

  fft_engine #(
    .W(W)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .core_rst_n(rst_n),
    .mbist_command('0),
    .mbist_result(),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_inverse(in_inverse),
    .in_tag(in_tag),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_inverse(out_inverse),
    .out_tag(out_tag),
    .out_index(out_index),
    .out_re(out_re),
    .out_im(out_im)
  );

  always #5 clk = !clk;

  // golden vectors
  string directory;
  int stimulus_file;
  int expected_file;
  int stimulus_count;
  int expected_count;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    stimulus_file = $fopen({directory, "/stimulus.txt"}, "r");
    expected_file = $fopen({directory, "/expected.txt"}, "r");
    if (stimulus_file == 0 || expected_file == 0) begin
      $fatal(1, "cannot open the vectors in %s", directory);
    end
    if ($fscanf(stimulus_file, "%d", stimulus_count) != 1 || $fscanf(expected_file, "%d", expected_count) != 1) begin
      $fatal(1, "vector files have no length line");
    end
    if (expected_count == 0) begin
      $fatal(1, "no expected samples");
    end
  end

  // cycle count, taken at the falling edge
  int cycle = 0;
  int first_cycles[$];
  int transforms = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus
  initial begin
    int valid;
    int first;
    int inverse;
    int tag;
    int re;
    int im;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int line = 0; line < stimulus_count; line++) begin
      if ($fscanf(stimulus_file, "%d %d %d %h %h %h", valid, first, inverse, tag, re, im) != 6) begin
        $fatal(1, "stimulus line %0d unreadable", line);
      end
      in_valid = valid[0];
      in_first = first[0];
      in_inverse = inverse[0];
      in_tag = TAG_W'(tag);
      in_re = W'(re);
      in_im = W'(im);
      if (valid[0] && first[0]) begin
        first_cycles.push_back(cycle);
        transforms++;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    repeat (DRAIN_CYCLES) @(negedge clk);
    finish_check();
  end

  // comparison of every output sample
  int compared = 0;
  int errors = 0;

  always @(negedge clk) begin
    int inverse;
    int tag;
    int index;
    int re;
    int im;
    int start;

    if (rst_n && out_valid) begin
      if (compared >= expected_count) begin
        error_report($sformatf("output sample beyond the %0d expected", expected_count));
      end else begin
        if ($fscanf(expected_file, "%d %h %h %h %h", inverse, tag, index, re, im) != 5) begin
          $fatal(1, "expected line %0d unreadable", compared);
        end
        if (out_inverse !== inverse[0] || out_tag !== TAG_W'(tag) || out_index !== 8'(index)
            || out_re !== W'(re) || out_im !== W'(im)) begin
          error_report($sformatf("sample %0d: got inverse %0d tag %h index %0d (%h, %h), expected inverse %0d tag %h index %0d (%h, %h)",
            compared, out_inverse, out_tag, out_index, out_re, out_im, inverse, TAG_W'(tag), index, W'(re), W'(im)));
        end
        if (out_first !== (index == 0)) begin
          error_report($sformatf("sample %0d: out_first %0d at index %0d", compared, out_first, index));
        end
        if (index == 0) begin
          if (first_cycles.size() == 0) begin
            error_report("output transform without an input transform");
          end else begin
            start = first_cycles.pop_front();
            if (cycle - start != ENGINE_LATENCY) begin
              error_report($sformatf("transform latency %0d cycles, ENGINE_LATENCY is %0d", cycle - start, ENGINE_LATENCY));
            end
          end
        end
        compared <= compared + 1;
      end
    end else if (rst_n && out_first) begin
      error_report("out_first without out_valid");
    end
  end

  // The delay line SRAMs are enabled only for the words of a transform, so each port counts
  // exactly 256 enables per transform once the engine has drained.
  int delay128_writes = 0;
  int delay128_reads = 0;
  int delay64_writes = 0;
  int delay64_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      delay128_writes <= delay128_writes + int'(dut.delay128_write_enable);
      delay128_reads <= delay128_reads + int'(dut.delay128_read_enable);
      delay64_writes <= delay64_writes + int'(dut.delay64_write_enable);
      delay64_reads <= delay64_reads + int'(dut.delay64_read_enable);
    end
  end

  task automatic check_enables(input string port, input int count);
    if (count != 256 * transforms) begin
      errors++;
      $display("ERROR: %s enabled in %0d cycles, expected %0d for %0d transforms", port, count, 256 * transforms, transforms);
    end
  endtask

  task automatic error_report(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_check();
    check_enables("delay128 write port", delay128_writes);
    check_enables("delay128 read port", delay128_reads);
    check_enables("delay64 write port", delay64_writes);
    check_enables("delay64 read port", delay64_reads);
    if (compared != expected_count) begin
      errors++;
      $display("ERROR: %0d of %0d expected samples came out", compared, expected_count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL W = %0d: %0d errors in %0d samples", W, errors, compared);
    end
    $display("PASS W = %0d: %0d samples bit-exact, latency %0d cycles, each delay SRAM port enabled %0d times in %0d transforms",
             W, compared, ENGINE_LATENCY, delay128_writes, transforms);
    $finish;
  endtask

endmodule
