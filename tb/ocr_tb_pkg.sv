// Stimulus helpers shared by the testbenches
package ocr_tb_pkg;

  localparam real PI = 3.14159265358979323846;

  // Band-limited complex noise: white noise through a Blackman-windowed lowpass,
  // shifted to the channel centre. Noise rather than tones, so the signal is not
  // correlated with itself across the feedback loop delay.
  class channel_source;
    localparam int TAPS = 64;

    real tap_re[TAPS];
    real tap_im[TAPS];
    real noise_re[TAPS];
    real noise_im[TAPS];
    int position;
    real level;

    function new(real centre, real cutoff, real rms);
      real sum;
      real offset;
      real window;
      real lowpass;
      sum = 0.0;
      for (int k = 0; k < TAPS; k++) begin
        offset = real'(k) - real'(TAPS - 1) / 2.0;
        window = 0.42 - 0.5 * $cos(2.0 * PI * real'(k) / real'(TAPS - 1))
                 + 0.08 * $cos(4.0 * PI * real'(k) / real'(TAPS - 1));
        lowpass = (offset == 0.0) ? 2.0 * cutoff : $sin(2.0 * PI * cutoff * offset) / (PI * offset);
        tap_re[k] = window * lowpass * $cos(2.0 * PI * centre * real'(k));
        tap_im[k] = window * lowpass * $sin(2.0 * PI * centre * real'(k));
        sum += tap_re[k] * tap_re[k] + tap_im[k] * tap_im[k];
        noise_re[k] = 0.0;
        noise_im[k] = 0.0;
      end

      // uniform noise of variance 1/3 per rail
      for (int k = 0; k < TAPS; k++) begin
        tap_re[k] = tap_re[k] * rms / $sqrt(sum / 3.0);
        tap_im[k] = tap_im[k] * rms / $sqrt(sum / 3.0);
      end
      position = 0;
      level = 1.0;
    endfunction

    function real uniform();
      return real'($urandom()) / 2147483648.0 - 1.0;
    endfunction

    function void next(output real re, output real im);
      int index;
      noise_re[position] = uniform();
      noise_im[position] = uniform();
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

  // Gaussian sample of unit variance (Box-Muller)
  function automatic real gaussian();
    real radius;
    real angle;
    radius = $sqrt(-2.0 * $ln((real'($urandom()) + 1.0) / 4294967296.0));
    angle = 2.0 * PI * real'($urandom()) / 4294967296.0;
    return radius * $cos(angle);
  endfunction

  function automatic int round_to_int(real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047) begin
      return 2047;
    end
    if (value < -2048) begin
      return -2048;
    end
    return value;
  endfunction

  function automatic real decibel(real ratio);
    if (ratio <= 1.0e-12) begin
      return -120.0;
    end
    return 10.0 * $ln(ratio) / $ln(10.0);
  endfunction

endpackage
