// Bit-exact reference model of the Maewo-OCR datapath
package ocr_model_pkg;

  localparam int W = ocr_pkg::RAIL_WIDTH;
  localparam int HIST_LAG = 352;
  localparam int BULK_MAX = 143;
  localparam int POWER_FLOOR = 16;
  localparam int COEF_FRACTION = 14;

  typedef struct {
    longint re;
    longint im;
  } cplx_t;

  // one committed parameter set, as the host sees it
  typedef struct {
    bit bypass;
    int bulk_delay;
    int first_bin0;
    int last_bin0;
    int step0;
    int gain0;
    int delay0;
    int first_bin1;
    int last_bin1;
    int step1;
    int gain1;
    int delay1;
  } params_t;

  function automatic params_t default_params();
    params_t set;
    set.bypass = 1'b0;
    set.bulk_delay = 0;
    set.first_bin0 = 160;
    set.last_bin0 = 255;
    set.step0 = 32;
    set.gain0 = 256;
    set.delay0 = 0;
    set.first_bin1 = 0;
    set.last_bin1 = 95;
    set.step1 = 32;
    set.gain1 = 256;
    set.delay1 = 0;
    return set;
  endfunction

  function automatic string params_text(params_t set);
    return $sformatf("bypass %0d bulk %0d ch0 %0d..%0d step %0d gain %0d delay %0d ch1 %0d..%0d step %0d gain %0d delay %0d",
                     set.bypass, set.bulk_delay, set.first_bin0, set.last_bin0, set.step0, set.gain0, set.delay0,
                     set.first_bin1, set.last_bin1, set.step1, set.gain1, set.delay1);
  endfunction

  // round half up by s bits, arithmetic
  function automatic longint rnd(longint value, int s);
    if (s <= 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint value, int n);
    longint high;
    longint low;
    high = (longint'(1) <<< (n - 1)) - 1;
    low = -(longint'(1) <<< (n - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic int bit_reverse8(int position);
    int result;
    result = 0;
    for (int i = 0; i < 8; i++) begin
      result = (result << 1) | ((position >> i) & 1);
    end
    return result;
  endfunction

  function automatic int bit_length(longint value);
    int length;
    length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic longint round_away(real value);
    if (value >= 0.0) begin
      return longint'($floor(value + 0.5));
    end
    return -longint'($floor(-value + 0.5));
  endfunction

  function automatic cplx_t cplx(longint re, longint im);
    cplx_t result;
    result.re = re;
    result.im = im;
    return result;
  endfunction

  // 12-bit sample into the engine word
  function automatic cplx_t widen(int re, int im);
    return cplx(longint'(re) <<< (W - 12), longint'(im) <<< (W - 12));
  endfunction

  // engine word back to a 12-bit sample
  function automatic longint narrow(longint value);
    if (W == 12) begin
      return sat(value, 12);
    end
    return sat(rnd(value, W - 12), 12);
  endfunction

  class ocr_model;

    // forward twiddle table: cos and -sin, scaled by 2^(W-2)
    longint twiddle_cos[256];
    longint twiddle_sin[256];

    // canceller state per bin
    cplx_t coef[256];
    longint power[256];

    // samples since the datapath reset
    int x_re[$];
    int x_im[$];
    int y_re[$];
    int y_im[$];
    int next_block;

    // parameter sets by the block that takes them
    int set_block[$];
    params_t set_value[$];

    // values clamped to W bits by the butterflies and twiddle products (transforms and delay ramp)
    longint engine_clamps;

    // largest smoothed power written back
    longint power_peak;

    function new(params_t initial_set);
      real angle;
      for (int e = 0; e < 256; e++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(e) / 256.0;
        twiddle_cos[e] = round_away($cos(angle) * real'(longint'(1) <<< (W - 2)));
        twiddle_sin[e] = round_away(-$sin(angle) * real'(longint'(1) <<< (W - 2)));
      end
      for (int k = 0; k < 256; k++) begin
        coef[k] = cplx(0, 0);
        power[k] = POWER_FLOOR;
      end
      next_block = 0;
      engine_clamps = 0;
      power_peak = 0;
      set_block.push_back(0);
      set_value.push_back(initial_set);
    endfunction

    // arithmetic blocks

    function longint engine_sat(longint value);
      longint clamped;
      clamped = sat(value, W);
      if (clamped != value) begin
        engine_clamps++;
      end
      return clamped;
    endfunction

    function cplx_t tmul(cplx_t value, int exponent, bit inverse);
      longint c;
      longint s;
      longint re;
      longint im;
      c = twiddle_cos[exponent & 255];
      s = inverse ? -twiddle_sin[exponent & 255] : twiddle_sin[exponent & 255];
      re = value.re * c - value.im * s;
      im = value.re * s + value.im * c;
      return cplx(engine_sat(rnd(re, W - 2)), engine_sat(rnd(im, W - 2)));
    endfunction

    function cplx_t stage_word(longint re, longint im, bit scale);
      if (scale) begin
        re = rnd(re, 1);
        im = rnd(im, 1);
      end
      return cplx(engine_sat(re), engine_sat(im));
    endfunction

    // Radix-2^2 decimation in frequency. The result is in stream order: position p holds
    // bin (or time) bit_reverse8(p).
    function void transform(input cplx_t data_in[256], input bit inverse, output cplx_t data_out[256]);
      cplx_t a[256];
      cplx_t u[256];
      cplx_t v[256];
      int br2[4];
      int length;
      int half;
      int quarter;
      int base;
      int exponent;
      cplx_t first;
      cplx_t second;

      br2[0] = 0;
      br2[1] = 2;
      br2[2] = 1;
      br2[3] = 3;
      a = data_in;

      for (int m = 0; m < 4; m++) begin
        length = 256 >> (2 * m);
        half = length / 2;
        quarter = length / 4;
        for (int block = 0; block < 256 / length; block++) begin
          base = block * length;

          // BF2I, scaled in the inverse direction
          for (int n = 0; n < half; n++) begin
            first = a[base + n];
            second = a[base + n + half];
            u[base + n] = stage_word(first.re + second.re, first.im + second.im, inverse);
            u[base + n + half] = stage_word(first.re - second.re, first.im - second.im, inverse);
          end

          // BF2II, scaled in the forward direction
          for (int h = 0; h < 2; h++) begin
            for (int n = 0; n < quarter; n++) begin
              first = u[base + h * half + n];
              second = u[base + h * half + n + quarter];
              if (h == 1) begin
                if (inverse) begin
                  second = cplx(-second.im, second.re);
                end else begin
                  second = cplx(second.im, -second.re);
                end
              end
              v[base + h * half + n] = stage_word(first.re + second.re, first.im + second.im, !inverse);
              v[base + h * half + n + quarter] = stage_word(first.re - second.re, first.im - second.im, !inverse);
            end
          end

          // twiddles between stage pairs
          for (int p = 0; p < length; p++) begin
            if (m < 3) begin
              exponent = ((p % quarter) * br2[p / quarter] * (256 / length)) % 256;
              a[base + p] = tmul(v[base + p], exponent, inverse);
            end else begin
              a[base + p] = v[base + p];
            end
          end
        end
      end
      data_out = a;
    endfunction

    // parameter sets

    function bit apply_params(int block, params_t set);
      if (block < next_block) begin
        return 1'b0;
      end
      while (set_block.size() > 0 && set_block[set_block.size() - 1] >= block) begin
        void'(set_block.pop_back());
        void'(set_value.pop_back());
      end
      set_block.push_back(block);
      set_value.push_back(set);
      return 1'b1;
    endfunction

    function params_t params_for(int block);
      params_t set;
      set = set_value[0];
      for (int i = 0; i < set_block.size(); i++) begin
        if (set_block[i] <= block) begin
          set = set_value[i];
        end
      end
      return set;
    endfunction

    // canceller, one bin
    function cplx_t cancel_bin(int k, cplx_t received, cplx_t reference, params_t set);
      int channel;
      longint mu;
      longint gain;
      int delay;
      longint product_re;
      longint product_im;
      cplx_t error;
      longint power_sample;
      longint power_new;
      longint divisor;
      int shift;
      longint gradient_re;
      longint gradient_im;
      cplx_t coef_old;
      cplx_t scaled;

      if (set.bypass) begin
        return received;
      end
      channel = -1;
      if (set.first_bin0 <= k && k <= set.last_bin0) begin
        channel = 0;
      end else if (set.first_bin1 <= k && k <= set.last_bin1) begin
        channel = 1;
      end
      if (channel < 0) begin
        return cplx(0, 0);
      end
      mu = (channel == 0) ? set.step0 : set.step1;
      gain = (channel == 0) ? set.gain0 : set.gain1;
      delay = (channel == 0) ? set.delay0 : set.delay1;

      // error against the coefficient times the reference
      coef_old = coef[k];
      product_re = coef_old.re * reference.re - coef_old.im * reference.im;
      product_im = coef_old.re * reference.im + coef_old.im * reference.re;
      error = cplx(sat(received.re - rnd(product_re, COEF_FRACTION), W),
                   sat(received.im - rnd(product_im, COEF_FRACTION), W));

      // smoothed reference power and normalisation
      power_sample = (reference.re * reference.re + reference.im * reference.im) >>> (2 * W - 17);
      if (power_sample > 65535) begin
        power_sample = 65535;
      end
      power_new = power[k] + ((power_sample - power[k]) >>> 4);
      divisor = power_new;
      if (power_sample > divisor) begin
        divisor = power_sample;
      end
      if (POWER_FLOOR > divisor) begin
        divisor = POWER_FLOOR;
      end
      shift = bit_length(divisor) + 2 * W - 23;

      // NLMS update, error times conjugate reference
      gradient_re = error.re * reference.re + error.im * reference.im;
      gradient_im = error.im * reference.re - error.re * reference.im;
      coef[k] = cplx(sat(coef_old.re + rnd(mu * gradient_re, shift), 16),
                     sat(coef_old.im + rnd(mu * gradient_im, shift), 16));
      power[k] = power_new;
      if (power_new > power_peak) begin
        power_peak = power_new;
      end

      // gain and delay ramp
      scaled = cplx(sat(rnd(error.re * gain, 8), W), sat(rnd(error.im * gain, 8), W));
      return tmul(scaled, (k * delay) % 256, 1'b0);
    endfunction

    // samples

    function void push_x(int re, int im);
      x_re.push_back(re);
      x_im.push_back(im);
    endfunction

    function bit block_ready();
      return x_re.size() >= 128 * next_block + 128;
    endfunction

    // Block n: T1 of x[128(n-1)..128n+127], T2 of the history, canceller, T3, kept half
    function void run_block();
      params_t set;
      cplx_t frame[256];
      cplx_t received[256];
      cplx_t reference[256];
      cplx_t cleaned[256];
      cplx_t output_stream[256];
      int index;
      int kept_re[128];
      int kept_im[128];
      int t;

      set = params_for(next_block);

      for (int i = 0; i < 256; i++) begin
        index = 128 * (next_block - 1) + i;
        frame[i] = (index < 0) ? cplx(0, 0) : widen(x_re[index], x_im[index]);
      end
      transform(frame, 1'b0, received);

      for (int i = 0; i < 256; i++) begin
        index = 128 * (next_block - 1) - HIST_LAG - set.bulk_delay + i;
        frame[i] = (index < 0) ? cplx(0, 0) : widen(y_re[index], y_im[index]);
      end
      transform(frame, 1'b0, reference);

      for (int p = 0; p < 256; p++) begin
        cleaned[bit_reverse8(p)] = cancel_bin(bit_reverse8(p), received[p], reference[p], set);
      end

      transform(cleaned, 1'b1, output_stream);
      for (int p = 0; p < 256; p++) begin
        t = bit_reverse8(p);
        if (t >= 128) begin
          kept_re[t - 128] = int'(narrow(output_stream[p].re));
          kept_im[t - 128] = int'(narrow(output_stream[p].im));
        end
      end
      for (int i = 0; i < 128; i++) begin
        y_re.push_back(kept_re[i]);
        y_im.push_back(kept_im[i]);
      end
      next_block++;
    endfunction

    function int outputs_ready();
      return y_re.size();
    endfunction

    // largest coefficient rail, for the NLMS bound
    function longint coef_peak();
      longint peak;
      peak = 0;
      for (int k = 0; k < 256; k++) begin
        if (coef[k].re > peak) peak = coef[k].re;
        if (-coef[k].re > peak) peak = -coef[k].re;
        if (coef[k].im > peak) peak = coef[k].im;
        if (-coef[k].im > peak) peak = -coef[k].im;
      end
      return peak;
    endfunction

  endclass

endpackage
