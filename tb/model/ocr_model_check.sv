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
    // The sample enters the engine at its LSB, so a wider rail adds headroom but no guard bits,
    // and the rounding error of the transform pair is the same at every W.
    $display("bypass: %0d samples, largest difference to the input %0d LSB", model.outputs_ready(), worst);
    if (worst > 8) begin
      fail($sformatf("bypass differs from the input by %0d LSB", worst));
    end
  endtask

  // Closed loop: the output comes back through two taps, 362 samples late. The reference
  // is taken 352 + 8 samples back, so the feedback sits two samples into the block.
  task automatic check_learning(string name, real channel_rms);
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
    lower = new(-3.0 / 16.0, 2.0 / 16.0, channel_rms);
    upper = new(3.0 / 16.0, 2.0 / 16.0, channel_rms);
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
      $display("learning %s: block %2d residual %6.1f dB below the signal", name, n, -decibel(residual[n] / signal_power));
    end
    $display("learning %s: %.0f LSB rms per channel, residual blocks 4..9 %.1f dB, last six blocks %.1f dB (relative to the signal), coefficient peak %0d",
             name, channel_rms, decibel(early / signal_power), decibel(late / signal_power), model.coef_peak());
    if (!(late < early / 4.0)) begin
      fail($sformatf("the canceller does not learn the feedback path at %.0f LSB rms per channel (residual fell by less than 6 dB)",
                     channel_rms));
    end
  endtask

  // The smoothed power P is checked bin by bin, without the transforms: every bin takes a reference
  // of complex Gaussian noise at a set rms of |R|, and X = 0 keeps the coefficients at 0. Means are
  // taken over all 256 bins, because P in a single bin scatters by about 18% rms about its mean.
  localparam int POWER_SEED = 29;
  localparam int SETTLE_BLOCKS = 100;
  localparam int MEAN_BLOCKS = 128;

  // |R| rms of the floor, sqrt(2048)
  localparam real FLOOR_MAGNITUDE = 45.2548;

  // The floor shift of step 4 settles P about 7.5 LSB of pw below the mean, which is 5.9% at the
  // floor of W = 14, and the truncated 12-bit mantissa costs up to 0.4% more. The ratio scatters
  // by less than 0.5% with the seed.
  localparam real POWER_RATIO_LOW = 0.92;
  localparam real POWER_RATIO_HIGH = 1.02;

  // After a step of the reference power, P must have moved 1 - (15/16)^16 = 0.644 of the way
  // after 16 blocks. The fraction scatters by about 0.015 rms after a step up, and the tolerance
  // takes in time constants from 13.5 to 17.7 blocks.
  localparam int STEP_BLOCKS = 16;
  localparam real STEP_FRACTION = 0.644;
  localparam real STEP_TOLERANCE = 0.05;

  function automatic params_t power_params();
    params_t set;
    set = default_params();
    set.first_bin0 = 0;
    set.last_bin0 = 255;
    return set;
  endfunction

  // One canceller block at the given rms of |R|. Returns the mean pw of its bins, as step 3
  // forms it.
  function automatic real power_block(ocr_model model, params_t set, real magnitude);
    cplx_t reference;
    real sigma;
    real radius;
    real angle;
    real sum;
    sigma = magnitude / $sqrt(2.0);
    sum = 0.0;
    for (int k = 0; k < 256; k++) begin
      radius = $sqrt(-2.0 * $ln((real'($urandom()) + 1.0) / 4294967296.0));
      angle = 2.0 * PI * real'($urandom()) / 4294967296.0;
      reference = cplx(sat(longint'(round_to_int(sigma * radius * $cos(angle))), W),
                       sat(longint'(round_to_int(sigma * radius * $sin(angle))), W));
      sum += real'((reference.re * reference.re + reference.im * reference.im) >>> (2 * W - 24));
      void'(model.cancel_bin(k, cplx(0, 0), reference, set));
    end
    return sum / 256.0;
  endfunction

  function automatic real mean_power(ocr_model model);
    real sum;
    sum = 0.0;
    for (int k = 0; k < 256; k++) begin
      sum += real'(power_value(model.power[k]));
    end
    return sum / 256.0;
  endfunction

  // power_ram words: the specification's examples, the floor, and a round trip at every bit length
  task automatic check_power_word();
    longint value;
    longint decoded;
    logic [15:0] word;
    int exponent;
    int errors;

    if (power_word(1225) !== 16'h04C9 || power_word(5000000) !== 16'hB989 || power_value(16'hB989) != 4999168) begin
      fail($sformatf("power word: 1225 gives %h, 5000000 gives %h, 0xB989 reads %0d", power_word(1225),
                     power_word(5000000), power_value(16'hB989)));
    end
    if (power_word(POWER_FLOOR) !== 16'(POWER_FLOOR)) begin
      fail($sformatf("power word: the floor %0d is written as %h", POWER_FLOOR, power_word(POWER_FLOOR)));
    end

    // A word rounds down by less than its last bit, and a scaled word has the mantissa's top bit set.
    errors = 0;
    for (int length = 1; length <= 24; length++) begin
      exponent = (length > POWER_MANTISSA) ? length - POWER_MANTISSA : 0;
      repeat (64) begin
        value = (longint'(1) <<< (length - 1)) | (longint'($urandom()) & ((longint'(1) <<< (length - 1)) - 1));
        word = power_word(value);
        decoded = power_value(word);
        if (word[15:POWER_MANTISSA] != 4'(exponent) || decoded > value || value - decoded >= (longint'(1) <<< exponent)
            || (exponent > 0 && !word[POWER_MANTISSA-1])) begin
          errors++;
        end
      end
    end
    $display("power word: %0d of %0d values from 1 to 24 bits not within the last bit of their word", errors, 24 * 64);
    if (errors != 0) begin
      fail($sformatf("power word: %0d values do not round to their word", errors));
    end
  endtask

  // P from the floor: after SETTLE_BLOCKS at one level, its mean over the next MEAN_BLOCKS
  // against the mean pw of those blocks, at every 3 dB from the floor to the top of the rail
  task automatic check_power_tracking();
    ocr_model model;
    params_t set;
    real magnitude;
    real sample_mean;
    real stored_mean;
    real ratio;
    int levels;
    int misses;

    void'($urandom(POWER_SEED));
    set = power_params();
    levels = 0;
    misses = 0;
    for (int level = 0; level <= 2 * W - 13; level++) begin
      magnitude = FLOOR_MAGNITUDE * $pow(2.0, real'(level) / 2.0);
      model = new(set);
      for (int n = 0; n < SETTLE_BLOCKS; n++) begin
        void'(power_block(model, set, magnitude));
      end
      sample_mean = 0.0;
      stored_mean = 0.0;
      for (int n = 0; n < MEAN_BLOCKS; n++) begin
        sample_mean += power_block(model, set, magnitude) / real'(MEAN_BLOCKS);
        stored_mean += mean_power(model) / real'(MEAN_BLOCKS);
      end
      ratio = stored_mean / sample_mean;
      $display("power tracking: |R| %6.0f rms, mean pw %10.1f, mean P %10.1f, ratio %.4f", magnitude,
               sample_mean, stored_mean, ratio);
      levels++;
      if (!(ratio >= POWER_RATIO_LOW && ratio <= POWER_RATIO_HIGH)) begin
        fail($sformatf("power tracking: P settles at %.3f of the mean pw at |R| of %.0f rms, outside %.2f to %.2f",
                       ratio, magnitude, POWER_RATIO_LOW, POWER_RATIO_HIGH));
        misses++;
      end
    end
    $display("power tracking: %0d levels from |R| of %.0f to %.0f rms, %0d outside %.2f to %.2f of the mean pw (W = %0d)",
             levels, FLOOR_MAGNITUDE, magnitude, misses, POWER_RATIO_LOW, POWER_RATIO_HIGH, W);
  endtask

  // A step of the reference power between two settled levels, measured by the fraction of the
  // way that the mean P has gone after STEP_BLOCKS
  task automatic check_power_step(real from_magnitude, real to_magnitude);
    ocr_model model;
    params_t set;
    real start;
    real after_step;
    real settled;
    real fraction;

    set = power_params();
    model = new(set);
    for (int n = 0; n < SETTLE_BLOCKS; n++) begin
      void'(power_block(model, set, from_magnitude));
    end
    start = mean_power(model);
    for (int n = 0; n < STEP_BLOCKS; n++) begin
      void'(power_block(model, set, to_magnitude));
    end
    after_step = mean_power(model);
    for (int n = STEP_BLOCKS; n < SETTLE_BLOCKS; n++) begin
      void'(power_block(model, set, to_magnitude));
    end
    settled = 0.0;
    for (int n = 0; n < MEAN_BLOCKS; n++) begin
      void'(power_block(model, set, to_magnitude));
      settled += mean_power(model) / real'(MEAN_BLOCKS);
    end

    // A P that does not move at all must fail here, not divide by zero.
    if (settled - start > -0.5 && settled - start < 0.5) begin
      fraction = 0.0;
    end else begin
      fraction = (after_step - start) / (settled - start);
    end
    $display("power step: |R| %.0f to %.0f rms, mean P %.1f to %.1f, %.3f of the way after %0d blocks",
             from_magnitude, to_magnitude, start, settled, fraction, STEP_BLOCKS);
    if (!(fraction >= STEP_FRACTION - STEP_TOLERANCE && fraction <= STEP_FRACTION + STEP_TOLERANCE)) begin
      fail($sformatf("power step: P goes %.3f of the way from |R| of %.0f to %.0f rms in %0d blocks, outside %.3f +- %.2f",
                     fraction, from_magnitude, to_magnitude, STEP_BLOCKS, STEP_FRACTION, STEP_TOLERANCE));
    end
  endtask

  // Saturation levels per rail against the ADC's full scale of 2048: the rms of band-limited noise
  // in both channels, and the amplitude of a single carrier. Noise is limited by whichever clamps it
  // first, the ADC's 12-bit clip or the forward transform, and the stated level names which. The
  // bad-input target states other levels, and these checks must then fail.
  real noise_level_dbfs;
  real carrier_level_dbfs;
  bit noise_limited_by_adc;

  function automatic bit stated_levels();
    case (W)
      12: begin
        noise_level_dbfs = -18.0;
        noise_limited_by_adc = 1'b0;
        carrier_level_dbfs = -24.1;
      end
      14: begin
        noise_level_dbfs = -14.0;
        noise_limited_by_adc = 1'b1;
        carrier_level_dbfs = -12.0;
      end
      default: begin
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  localparam int LEVEL_TRANSFORMS = 2000;
  localparam real NOISE_MARGIN_DB = 1.0;
  localparam real CARRIER_MARGIN_DB = 0.2;
  localparam int NOISE_SEED = 17;

  function automatic real full_scale_fraction(real dbfs);
    return $pow(10.0, dbfs / 20.0);
  endfunction

  // Gaussian noise through the filter of channel_source. The filter's taps are scaled for uniform
  // samples of variance 1/3, so the Box-Muller samples are scaled to that variance too.
  class gaussian_source extends channel_source;

    function new(real centre, real cutoff, real rms);
      super.new(centre, cutoff, rms);
    endfunction

    function void next(output real re, output real im);
      real radius;
      real angle;
      int index;
      radius = $sqrt(-2.0 * $ln((real'($urandom()) + 1.0) / 4294967296.0) / 3.0);
      angle = 2.0 * PI * real'($urandom()) / 4294967296.0;
      noise_re[position] = radius * $cos(angle);
      noise_im[position] = radius * $sin(angle);
      re = 0.0;
      im = 0.0;
      for (int k = 0; k < TAPS; k++) begin
        index = (position - k + TAPS) % TAPS;
        re += tap_re[k] * noise_re[index] - tap_im[k] * noise_im[index];
        im += tap_re[k] * noise_im[index] + tap_im[k] * noise_re[index];
      end
      position = (position + 1) % TAPS;
      re = re * level;
      im = im * level;
    endfunction

  endclass

  // Band-limited Gaussian noise over both default channels, 6 MHz each (75% of the band), rounded
  // but not yet clipped, for the given number of transforms
  task automatic make_noise(real rms, int transforms, ref int raw_re[$], ref int raw_im[$]);
    gaussian_source lower;
    gaussian_source upper;
    real re;
    real im;
    real part_re;
    real part_im;
    lower = new(-3.0 / 16.0, 3.0 / 16.0, rms / $sqrt(2.0));
    upper = new(3.0 / 16.0, 3.0 / 16.0, rms / $sqrt(2.0));
    raw_re.delete();
    raw_im.delete();
    for (int i = 0; i < 128 * (transforms + 1) + 64; i++) begin
      lower.next(re, im);
      upper.next(part_re, part_im);
      if (i >= 64) begin
        raw_re.push_back(round_to_int(re + part_re));
        raw_im.push_back(round_to_int(im + part_im));
      end
    end
  endtask

  // Forward transforms of 256-sample windows advancing by 128, as T1 takes them, after a clip of
  // every sample to the given width (12 for the ADC). Counts the windows that hold a clipped sample
  // and the transforms in which the model clamped a value.
  function automatic void count_clamps(ocr_model model, ref int raw_re[$], ref int raw_im[$], input int width,
                                       output int clipped, output int clamped, output longint values);
    cplx_t frame[256];
    cplx_t result[256];
    longint clamps_before;
    bit window_clipped;
    clipped = 0;
    clamped = 0;
    values = 0;
    for (int start = 0; start + 256 <= raw_re.size(); start += 128) begin
      window_clipped = 1'b0;
      for (int i = 0; i < 256; i++) begin
        frame[i] = widen(int'(sat(raw_re[start + i], width)), int'(sat(raw_im[start + i], width)));
        if (frame[i].re != raw_re[start + i] || frame[i].im != raw_im[start + i]) begin
          window_clipped = 1'b1;
        end
      end
      if (window_clipped) begin
        clipped++;
      end
      clamps_before = model.engine_clamps;
      model.transform(frame, 1'b0, result);
      if (model.engine_clamps != clamps_before) begin
        clamped++;
      end
      values += model.engine_clamps - clamps_before;
    end
  endfunction

  // No sample may clip and no value may clamp in 2000 transforms at 1 dB below the stated level.
  // At 1 dB above it, the stated limit must clamp in some transform and the other in none.
  task automatic check_noise_level(ocr_model model);
    int raw_re[$];
    int raw_im[$];
    real level;
    real rms;
    int clipped;
    int clamped;
    int limiting;
    int other;
    longint values;
    string limit_name;
    string other_name;

    limit_name = noise_limited_by_adc ? "clip at the ADC" : "saturate the forward transform";
    other_name = noise_limited_by_adc ? "saturates the forward transform" : "clips at the ADC";

    // a seed of its own, so that the other checks do not move the noise
    void'($urandom(NOISE_SEED));
    for (int side = -1; side <= 1; side += 2) begin
      level = noise_level_dbfs + side * NOISE_MARGIN_DB;
      rms = 2048.0 * full_scale_fraction(level);
      make_noise(rms, LEVEL_TRANSFORMS, raw_re, raw_im);
      count_clamps(model, raw_re, raw_im, 12, clipped, clamped, values);
      $display("noise level: %.1f dBFS rms per rail (%.0f LSB), %0d of %0d forward transforms clamp a value, %0d values in all, %0d hold an ADC-clipped sample",
               level, rms, clamped, LEVEL_TRANSFORMS, values, clipped);
      limiting = noise_limited_by_adc ? clipped : clamped;
      other = noise_limited_by_adc ? clamped : clipped;
      if (side < 0 && (clipped != 0 || clamped != 0)) begin
        fail($sformatf("noise %.1f dB below the stated %.1f dBFS already clips at the ADC or saturates the forward transform",
                       NOISE_MARGIN_DB, noise_level_dbfs));
      end
      if (side > 0 && limiting == 0) begin
        fail($sformatf("noise %.1f dB above the stated %.1f dBFS does not %s",
                       NOISE_MARGIN_DB, noise_level_dbfs, limit_name));
      end
      if (side > 0 && other != 0) begin
        fail($sformatf("noise %.1f dB above the stated %.1f dBFS %s too, so the stated limit is not the first",
                       NOISE_MARGIN_DB, noise_level_dbfs, other_name));
      end
    end
  endtask

  // 256 samples of a carrier at a frequency in bins and a start phase in cycles, rounded
  function automatic void carrier_samples(real frequency, real phase, real amplitude, ref int samples_re[$],
                                          ref int samples_im[$]);
    real angle;
    samples_re.delete();
    samples_im.delete();
    for (int t = 0; t < 256; t++) begin
      angle = 2.0 * PI * (frequency * real'(t) / 256.0 + phase);
      samples_re.push_back(round_to_int(amplitude * $cos(angle)));
      samples_im.push_back(round_to_int(amplitude * $sin(angle)));
    end
  endfunction

  function automatic bit carrier_clamps(ocr_model model, real frequency, real phase, real amplitude);
    int samples_re[$];
    int samples_im[$];
    int clipped;
    int clamped;
    longint values;
    carrier_samples(frequency, phase, amplitude, samples_re, samples_im);
    count_clamps(model, samples_re, samples_im, 12, clipped, clamped, values);
    return clamped != 0;
  endfunction

  // A carrier on a bin centre: below the stated level no bin and phase clamps; above it, a carrier
  // whose bin value falls on the real rail (phase 0) clamps in every bin tried.
  int carrier_bins[8] = '{0, 1, 20, 64, 95, 128, 181, 255};

  task automatic check_carrier_level(ocr_model model);
    real amplitude;
    int quiet;
    int clamping;
    for (int side = -1; side <= 1; side += 2) begin
      amplitude = 2048.0 * full_scale_fraction(carrier_level_dbfs + side * CARRIER_MARGIN_DB);
      quiet = 0;
      clamping = 0;
      foreach (carrier_bins[b]) begin
        for (int phase = 0; phase < 32; phase++) begin
          if (side > 0 && phase > 0) begin
            break;
          end
          if (carrier_clamps(model, real'(carrier_bins[b]), real'(phase) / 32.0, amplitude)) begin
            clamping++;
          end else begin
            quiet++;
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

  // Smallest amplitude at which a carrier clamps, to 0.01 LSB, or 0 if none up to the ADC's full scale
  function automatic real carrier_threshold(ocr_model model, real frequency, real phase);
    real low;
    real high;
    real middle;
    low = 1.0;
    high = 2047.0;
    if (!carrier_clamps(model, frequency, phase, high)) begin
      return 0.0;
    end
    while (high - low > 0.01) begin
      middle = (low + high) / 2.0;
      if (carrier_clamps(model, frequency, phase, middle)) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    return high;
  endfunction

  function automatic real dbfs_of(real amplitude);
    return 20.0 * $log10(amplitude / 2048.0);
  endfunction

  // Clamp rates of noise over a range of levels, at the ADC, in the transform behind it, and in
  // the transform fed with samples clipped to W bits instead, as if the converter had the rail's
  // width. Then the carrier's clamp thresholds on a bin centre and half a bin off.
  task automatic print_level_table(ocr_model model);
    real from_dbfs;
    real to_dbfs;
    real step_db;
    int transforms;
    int raw_re[$];
    int raw_im[$];
    real rms;
    int clipped;
    int clamped;
    int unclipped_clipped;
    int unclipped_clamped;
    longint values;
    int index;
    real threshold;
    real worst;
    real best;

    from_dbfs = -20.0;
    to_dbfs = -2.0;
    step_db = 1.0;
    transforms = 20000;
    void'($value$plusargs("table_from=%f", from_dbfs));
    void'($value$plusargs("table_to=%f", to_dbfs));
    void'($value$plusargs("table_step=%f", step_db));
    void'($value$plusargs("table_transforms=%d", transforms));

    index = 0;
    for (real level = from_dbfs; level <= to_dbfs + 1e-6; level += step_db) begin
      void'($urandom(NOISE_SEED + index));
      index++;
      rms = 2048.0 * full_scale_fraction(level);
      make_noise(rms, transforms, raw_re, raw_im);
      count_clamps(model, raw_re, raw_im, 12, clipped, clamped, values);
      count_clamps(model, raw_re, raw_im, W, unclipped_clipped, unclipped_clamped, values);
      $display("table noise %6.1f dBFS %5.0f LSB rms: of %0d transforms, %0d hold an ADC-clipped sample, %0d clamp behind the ADC, %0d clamp on samples clipped to %0d bits",
               level, rms, transforms, clipped, clamped, unclipped_clamped, W);
    end

    for (int offset = 0; offset < 2; offset++) begin
      worst = 1.0e9;
      best = 0.0;
      foreach (carrier_bins[b]) begin
        for (int phase = 0; phase < 32; phase++) begin
          threshold = carrier_threshold(model, real'(carrier_bins[b]) + 0.5 * real'(offset), real'(phase) / 32.0);
          if (threshold == 0.0) begin
            threshold = 2048.0;
          end
          if (threshold < worst) worst = threshold;
          if (threshold > best) best = threshold;
        end
      end
      $display("table carrier %s: clamps from %.2f LSB (%.2f dBFS) at the worst phase, %.2f LSB (%.2f dBFS) at the best, over %0d bins and 32 phases",
               offset ? "half a bin off" : "on a bin centre", worst, dbfs_of(worst), best, dbfs_of(best), $size(carrier_bins));
    end
  endtask

  initial begin
    ocr_model model;
    model = new(default_params());
    if (!stated_levels()) begin
      fail($sformatf("no stated noise and carrier levels for W = %0d", W));
    end else if ($test$plusargs("level_table")) begin
      // the clamp rates over a range of levels, instead of the checks
      print_level_table(model);
    end else begin
      void'($value$plusargs("noise_dbfs=%f", noise_level_dbfs));
      void'($value$plusargs("carrier_dbfs=%f", carrier_level_dbfs));

      // about 1/27 of the rail, so no bin saturates
      check_transform(model, 1'b0, 8, 300.0 * real'(longint'(1) <<< W) / 16384.0);
      check_transform(model, 1'b1, 8, 300.0 * real'(longint'(1) <<< W) / 16384.0);
      check_bypass();
      check_learning("default", 100.0);

      // about -45 dBFS per channel, where the reference of most bins lies below the power floor
      check_learning("weak", 12.0);

      check_power_word();
      check_power_tracking();

      // 12 dB steps at the floor and at the top of the rail, up and down
      check_power_step(FLOOR_MAGNITUDE, 4.0 * FLOOR_MAGNITUDE);
      check_power_step(4.0 * FLOOR_MAGNITUDE, FLOOR_MAGNITUDE);
      check_power_step(real'(longint'(1) <<< (W - 3)), real'(longint'(1) <<< (W - 1)));
      check_power_step(real'(longint'(1) <<< (W - 1)), real'(longint'(1) <<< (W - 3)));
      check_noise_level(model);
      check_carrier_level(model);
    end

    // The table run ends with a line of its own, so that it never reads as a passed check.
    if (failures != 0) begin
      $display("MODEL FAIL: %0d checks failed", failures);
    end else if ($test$plusargs("level_table")) begin
      $display("MODEL TABLE DONE (W = %0d)", W);
    end else begin
      $display("MODEL PASS");
    end
    $finish;
  end

endmodule
