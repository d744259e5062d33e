// Unit testbench of the twiddle table and multiplier over every exponent
module tb_fft_twiddle;

  import ocr_pkg::*;

  parameter int W = RAIL_WIDTH;

  logic clk = 1'b0;
  logic [7:0] exponent = '0;
  logic conjugate = 1'b0;
  logic [W-1:0] in_re = '0;
  logic [W-1:0] in_im = '0;
  logic [W-1:0] cos_value;
  logic [W-1:0] sin_value;
  logic [W-1:0] out_re;
  logic [W-1:0] out_im;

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
    .conjugate(conjugate),
    .out_re(out_re),
    .out_im(out_im)
  );

  always #5 clk = !clk;

  // The exponent leads the sample by the table's one cycle, and the result follows
  // the sample by TMUL_LATENCY cycles, so expected values wait in a queue.
  logic [2*W-1:0] expected[$];
  int count;
  int errors = 0;
  int compared = 0;

  initial begin
    string directory;
    int file;
    int line_exponent;
    int line_inverse;
    int re;
    int im;
    int result_re;
    int result_im;
    logic [W-1:0] next_re;
    logic [W-1:0] next_im;
    logic next_conjugate;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    file = $fopen({directory, "/twiddle.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1 || count == 0) begin
      $fatal(1, "cannot read %s/twiddle.txt", directory);
    end

    next_re = '0;
    next_im = '0;
    next_conjugate = 1'b0;
    for (int line = 0; line <= count + TMUL_LATENCY + 1; line++) begin
      @(negedge clk);
      in_re = next_re;
      in_im = next_im;
      conjugate = next_conjugate;
      if (line < count) begin
        if ($fscanf(file, "%h %d %h %h %h %h", line_exponent, line_inverse, re, im, result_re, result_im) != 6) begin
          $fatal(1, "twiddle line %0d unreadable", line);
        end
        exponent = 8'(line_exponent);
        next_re = W'(re);
        next_im = W'(im);
        next_conjugate = line_inverse[0];
        expected.push_back({W'(result_re), W'(result_im)});
      end
      if (line >= TMUL_LATENCY + 1 && compared < count) begin
        check(expected.pop_front());
      end
    end

    if (compared != count) begin
      $fatal(1, "FAIL W = %0d: %0d of %0d results compared", W, compared, count);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL W = %0d: %0d errors in %0d results", W, errors, compared);
    end
    $display("PASS W = %0d: %0d twiddle products bit-exact", W, compared);
    $finish;
  end

  task automatic check(input logic [2*W-1:0] value);
    if (out_re !== value[2*W-1:W] || out_im !== value[W-1:0]) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR result %0d: got (%h, %h), expected (%h, %h)", compared, out_re, out_im, value[2*W-1:W], value[W-1:0]);
      end
    end
    compared++;
  endtask

endmodule
