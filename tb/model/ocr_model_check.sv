// Self-checks of the reference model, independent of the RTL
module ocr_model_check;

  import ocr_model_pkg::*;
  import ocr_tb_pkg::*;

  int failures = 0;

  task automatic fail(string text);
    $display("MODEL FAIL: %s", text);
    failures++;
  endtask

  // transform against a floating-point DFT, both directions
  task automatic check_transform(ocr_model model, bit inverse, int trials, real amplitude);
    cplx_t data[256];
    cplx_t result[256];
    real angle;
    real expect_re;
    real expect_im;
    real error;
    real worst;
    real squares;
    int k;
    worst = 0.0;
    squares = 0.0;
    for (int trial = 0; trial < trials; trial++) begin
      for (int i = 0; i < 256; i++) begin
        data[i] = cplx(longint'(round_to_int(amplitude * (real'($urandom()) / 2147483648.0 - 1.0))),
                       longint'(round_to_int(amplitude * (real'($urandom()) / 2147483648.0 - 1.0))));
      end

      // one full-scale-safe tone per trial on top of the noise
      k = $urandom_range(255);
      for (int i = 0; i < 256; i++) begin
        angle = 2.0 * PI * real'(k * i) / 256.0;
        data[i].re += longint'(round_to_int(amplitude * $cos(angle)));
        data[i].im += longint'(round_to_int(amplitude * $sin(angle)));
      end

      model.transform(data, inverse, result);
      for (int p = 0; p < 256; p++) begin
        k = bit_reverse8(p);
        expect_re = 0.0;
        expect_im = 0.0;
        for (int i = 0; i < 256; i++) begin
          angle = (inverse ? 2.0 : -2.0) * PI * real'((k * i) % 256) / 256.0;
          expect_re += real'(data[i].re) * $cos(angle) - real'(data[i].im) * $sin(angle);
          expect_im += real'(data[i].re) * $sin(angle) + real'(data[i].im) * $cos(angle);
        end
        expect_re = expect_re / 16.0;
        expect_im = expect_im / 16.0;
        error = $sqrt((real'(result[p].re) - expect_re) ** 2 + (real'(result[p].im) - expect_im) ** 2);
        squares += error * error;
        if (error > worst) begin
          worst = error;
        end
      end
    end
    $display("transform %s: %0d trials, largest error %.2f LSB, rms error %.2f LSB (W = %0d)",
             inverse ? "inverse" : "forward", trials, worst, $sqrt(squares / real'(256 * trials)), W);

    // The inverse scales ahead of its last butterfly, so its rounding error is about twice the forward one.
    if (worst > (inverse ? 16.0 : 10.0) || $sqrt(squares / real'(256 * trials)) > (inverse ? 3.0 : 2.0)) begin
      fail($sformatf("%s transform error above its bound", inverse ? "inverse" : "forward"));
    end
  endtask

  // bypass: the output is the input, within rounding
  task automatic check_bypass();
    ocr_model model;
    params_t set;
    int worst;
    int error;
    set = default_params();
    set.bypass = 1'b1;
    model = new(set);
    for (int j = 0; j < 128 * 8; j++) begin
      model.push_x($urandom_range(1023) - 512, $urandom_range(1023) - 512);
    end
    while (model.block_ready()) begin
      model.run_block();
    end
    worst = 0;
    for (int j = 0; j < model.outputs_ready(); j++) begin
      error = model.y_re[j] - model.x_re[j];
      if (error < 0) error = -error;
      if (error > worst) worst = error;
      error = model.y_im[j] - model.x_im[j];
      if (error < 0) error = -error;
      if (error > worst) worst = error;
    end
    // guard bits below the 12-bit sample shrink the rounding error: 8 LSB at W = 12, 2 LSB from W = 14
    $display("bypass: %0d samples, largest difference to the input %0d LSB", model.outputs_ready(), worst);
    if (worst > ((W >= 14) ? 2 : 8 >> (W - 12))) begin
      fail($sformatf("bypass differs from the input by %0d LSB", worst));
    end
  endtask

  // Closed loop: the output comes back through two taps, 362 samples late. The reference
  // is taken 352 + 8 samples back, so the feedback sits two samples into the block.
  task automatic check_learning();
    localparam int LOOP = 362;
    localparam int BLOCKS = 44;
    ocr_model model;
    params_t set;
    channel_source lower;
    channel_source upper;
    real signal_re[$];
    real signal_im[$];
    real re;
    real im;
    real part_re;
    real part_im;
    real feedback_re;
    real feedback_im;
    real residual[BLOCKS];
    real signal_power;
    real early;
    real late;
    int j;

    set = default_params();
    set.bulk_delay = 8;
    model = new(set);
    lower = new(-3.0 / 16.0, 2.0 / 16.0, 100.0);
    upper = new(3.0 / 16.0, 2.0 / 16.0, 100.0);
    signal_power = 0.0;

    for (int n = 0; n < BLOCKS; n++) begin
      while (model.x_re.size() < 128 * n + 128) begin
        j = model.x_re.size();
        lower.next(re, im);
        upper.next(part_re, part_im);
        re += part_re;
        im += part_im;
        signal_re.push_back(re);
        signal_im.push_back(im);
        signal_power += re * re + im * im;
        feedback_re = 0.0;
        feedback_im = 0.0;
        if (j - LOOP - 1 >= 0) begin
          feedback_re = 0.45 * model.y_re[j - LOOP] + 0.20 * model.y_im[j - LOOP] + 0.25 * model.y_re[j - LOOP - 1];
          feedback_im = 0.45 * model.y_im[j - LOOP] - 0.20 * model.y_re[j - LOOP] + 0.25 * model.y_im[j - LOOP - 1];
        end
        model.push_x(saturate12(round_to_int(re + feedback_re)), saturate12(round_to_int(im + feedback_im)));
      end
      model.run_block();
      residual[n] = 0.0;
      for (int i = 128 * n; i < 128 * n + 128; i++) begin
        residual[n] += (model.y_re[i] - signal_re[i]) ** 2 + (model.y_im[i] - signal_im[i]) ** 2;
      end
      residual[n] = residual[n] / 128.0;
    end
    signal_power = signal_power / real'(signal_re.size());

    early = 0.0;
    late = 0.0;
    for (int n = 4; n < 10; n++) begin
      early += residual[n] / 6.0;
    end
    for (int n = BLOCKS - 6; n < BLOCKS; n++) begin
      late += residual[n] / 6.0;
    end
    for (int n = 0; n < BLOCKS; n += 4) begin
      $display("learning: block %2d residual %6.1f dB below the signal", n, -decibel(residual[n] / signal_power));
    end
    $display("learning: residual blocks 4..9 %.1f dB, last six blocks %.1f dB (relative to the signal), coefficient peak %0d",
             decibel(early / signal_power), decibel(late / signal_power), model.coef_peak());
    if (!(late < early / 4.0)) begin
      fail("the canceller does not learn the feedback path (residual fell by less than 6 dB)");
    end
  endtask

  // Saturation levels of the forward transform, per rail against the 12-bit full scale of 2048:
  // rms of band-limited noise in both channels, and amplitude of a single carrier. The bad-input
  // target gives other values, and these checks must then fail.
  real noise_level_dbfs = -18.0;
  real carrier_level_dbfs = -24.1;

  localparam int LEVEL_TRANSFORMS = 2000;
  localparam real NOISE_MARGIN_DB = 1.0;
  localparam real CARRIER_MARGIN_DB = 0.2;
  localparam int NOISE_SEED = 17;

  function automatic real full_scale_fraction(real dbfs);
    return $pow(10.0, dbfs / 20.0);
  endfunction

  // forward transforms of 256-sample blocks advancing by 128, as T1 takes them; the count of
  // transforms in which the model clamped a value
  function automatic int clamped_transforms(ocr_model model, int samples_re[$], int samples_im[$], output longint values);
    cplx_t frame[256];
    cplx_t result[256];
    int count;
    longint clamps_before;
    count = 0;
    values = 0;
    for (int start = 0; start + 256 <= samples_re.size(); start += 128) begin
      for (int i = 0; i < 256; i++) begin
        frame[i] = widen(samples_re[start + i], samples_im[start + i]);
      end
      clamps_before = model.engine_clamps;
      model.transform(frame, 1'b0, result);
      if (model.engine_clamps != clamps_before) begin
        count++;
      end
      values += model.engine_clamps - clamps_before;
    end
    return count;
  endfunction

  // Band-limited noise over both default channels, 6 MHz each (75% of the band): no value may clamp
  // in 2000 transforms at 1 dB below the stated level, and some must clamp at 1 dB above it.
  task automatic check_noise_level(ocr_model model);
    channel_source lower;
    channel_source upper;
    int samples_re[$];
    int samples_im[$];
    real re;
    real im;
    real part_re;
    real part_im;
    real rms;
    int transforms;
    longint values;

    // a seed of its own, so that the other checks do not move the noise
    void'($urandom(NOISE_SEED));
    for (int side = -1; side <= 1; side += 2) begin
      rms = 2048.0 * full_scale_fraction(noise_level_dbfs + side * NOISE_MARGIN_DB);
      lower = new(-3.0 / 16.0, 3.0 / 16.0, rms / $sqrt(2.0));
      upper = new(3.0 / 16.0, 3.0 / 16.0, rms / $sqrt(2.0));
      samples_re.delete();
      samples_im.delete();
      for (int i = 0; i < 128 * (LEVEL_TRANSFORMS + 1) + 64; i++) begin
        lower.next(re, im);
        upper.next(part_re, part_im);
        if (i >= 64) begin
          samples_re.push_back(saturate12(round_to_int(re + part_re)));
          samples_im.push_back(saturate12(round_to_int(im + part_im)));
        end
      end
      transforms = clamped_transforms(model, samples_re, samples_im, values);
      $display("noise level: %.1f dBFS rms per rail (%.0f LSB), %0d of %0d forward transforms clamp a value, %0d values in all",
               noise_level_dbfs + side * NOISE_MARGIN_DB, rms, transforms, LEVEL_TRANSFORMS, values);
      if (side < 0 && transforms != 0) begin
        fail($sformatf("noise %.1f dB below the stated %.1f dBFS already saturates the forward transform",
                       NOISE_MARGIN_DB, noise_level_dbfs));
      end
      if (side > 0 && transforms == 0) begin
        fail($sformatf("noise %.1f dB above the stated %.1f dBFS does not saturate the forward transform",
                       NOISE_MARGIN_DB, noise_level_dbfs));
      end
    end
  endtask

  // A carrier on a bin centre: below the stated level no bin and phase clamps; above it, a carrier
  // whose bin value falls on the real rail (phase 0) clamps in every bin tried.
  task automatic check_carrier_level(ocr_model model);
    int carrier_bins[8] = '{0, 1, 20, 64, 95, 128, 181, 255};
    int samples_re[$];
    int samples_im[$];
    real amplitude;
    real angle;
    int quiet;
    int clamping;
    longint values;
    for (int side = -1; side <= 1; side += 2) begin
      amplitude = 2048.0 * full_scale_fraction(carrier_level_dbfs + side * CARRIER_MARGIN_DB);
      quiet = 0;
      clamping = 0;
      foreach (carrier_bins[b]) begin
        for (int phase = 0; phase < 32; phase++) begin
          if (side > 0 && phase > 0) begin
            break;
          end
          samples_re.delete();
          samples_im.delete();
          for (int t = 0; t < 256; t++) begin
            angle = 2.0 * PI * (real'(carrier_bins[b] * t) / 256.0 + real'(phase) / 32.0);
            samples_re.push_back(saturate12(round_to_int(amplitude * $cos(angle))));
            samples_im.push_back(saturate12(round_to_int(amplitude * $sin(angle))));
          end
          if (clamped_transforms(model, samples_re, samples_im, values) == 0) begin
            quiet++;
          end else begin
            clamping++;
          end
        end
      end
      $display("carrier level: %.1f dBFS amplitude per rail (%.1f LSB), %0d carriers clamp a value, %0d do not",
               carrier_level_dbfs + side * CARRIER_MARGIN_DB, amplitude, clamping, quiet);
      if (side < 0 && clamping != 0) begin
        fail($sformatf("a carrier %.1f dB below the stated %.1f dBFS already saturates the forward transform",
                       CARRIER_MARGIN_DB, carrier_level_dbfs));
      end
      if (side > 0 && quiet != 0) begin
        fail($sformatf("a carrier %.1f dB above the stated %.1f dBFS at the worst phase does not saturate the forward transform",
                       CARRIER_MARGIN_DB, carrier_level_dbfs));
      end
    end
  endtask

  initial begin
    ocr_model model;
    void'($value$plusargs("noise_dbfs=%f", noise_level_dbfs));
    void'($value$plusargs("carrier_dbfs=%f", carrier_level_dbfs));
    model = new(default_params());
    // about 1/27 of the rail, so no bin saturates
    check_transform(model, 1'b0, 8, 300.0 * real'(longint'(1) <<< W) / 16384.0);
    check_transform(model, 1'b1, 8, 300.0 * real'(longint'(1) <<< W) / 16384.0);
    check_bypass();
    check_learning();
    check_noise_level(model);
    check_carrier_level(model);
    if (failures == 0) begin
      $display("MODEL PASS");
    end else begin
      $display("MODEL FAIL: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
