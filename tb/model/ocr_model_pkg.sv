// Bit-exact reference model of the Maewo-OCR datapath and its register map

// The testbench's file list names this package alone, so the self-test model comes in here.
`include "tb/model/mbist_model_pkg.sv"

package ocr_model_pkg;

  localparam int W = ocr_pkg::RAIL_WIDTH;
  localparam int HIST_LAG = 352;
  localparam int BULK_MAX = 143;
  // The reference power pw scales as 2^-(2W-24), so a floor of 2^(35-2W) stands for |R|^2 of 2048
  // at every width. The floor is set here and not taken from ocr_pkg, so that the model does not
  // follow a change of the RTL.
  localparam int POWER_SHIFT = 2 * W - 24;
  localparam longint POWER_FLOOR = longint'(1) <<< (35 - 2 * W);
  localparam int POWER_MANTISSA = 12;
  localparam int COEF_FRACTION = 14;

  // saturation flags of one block, bit i is STATUS bit 6 + i
  localparam int SAT_RX = 0;
  localparam int SAT_REF = 1;
  localparam int SAT_INV = 2;
  localparam int SAT_CANCEL = 3;
  localparam int SAT_OUT = 4;
  localparam int SAT_FLAGS = 5;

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

  // register map of release 3.0
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_COMMIT = 7'h03;
  localparam logic [6:0] REG_BLOCK_COUNT = 7'h04;
  localparam logic [6:0] REG_APPLIED_BLOCK = 7'h05;
  localparam logic [6:0] REG_BLOCK_CYCLES = 7'h06;
  localparam logic [6:0] REG_BLOCK_CYCLES_MAX = 7'h07;
  localparam logic [6:0] REG_SCRATCH = 7'h08;
  localparam logic [6:0] REG_MBIST_CONTROL = 7'h09;
  localparam logic [6:0] REG_MBIST_STATUS = 7'h0A;
  localparam logic [6:0] REG_MBIST_RESULT = 7'h0B;
  localparam logic [6:0] REG_MBIST_FIRST_ADDRESS = 7'h0C;
  localparam logic [6:0] REG_MBIST_FIRST_BIT = 7'h0D;
  localparam logic [6:0] REG_BYPASS = 7'h10;
  localparam logic [6:0] REG_BULK_DELAY = 7'h11;
  localparam logic [6:0] REG_FIRST_BIN0 = 7'h20;
  localparam logic [6:0] REG_LAST_BIN0 = 7'h21;
  localparam logic [6:0] REG_STEP0 = 7'h22;
  localparam logic [6:0] REG_GAIN0 = 7'h23;
  localparam logic [6:0] REG_DELAY0 = 7'h24;
  localparam logic [6:0] REG_FIRST_BIN1 = 7'h28;
  localparam logic [6:0] REG_LAST_BIN1 = 7'h29;
  localparam logic [6:0] REG_STEP1 = 7'h2A;
  localparam logic [6:0] REG_GAIN1 = 7'h2B;
  localparam logic [6:0] REG_DELAY1 = 7'h2C;

  localparam logic [6:0] SHADOW_REGISTERS[12] = '{REG_BYPASS, REG_BULK_DELAY, REG_FIRST_BIN0, REG_LAST_BIN0, REG_STEP0,
                                                  REG_GAIN0, REG_DELAY0, REG_FIRST_BIN1, REG_LAST_BIN1, REG_STEP1,
                                                  REG_GAIN1, REG_DELAY1};

  // ID of each part, maewo_ocr at 12-bit rails and maewo_ocr14 at 14
  localparam logic [15:0] CHIP_ID = (W == 14) ? 16'h4F4E : 16'h4F43;
  localparam logic [15:0] MBIST_START = 16'h0001;

  typedef enum int {
    ACCESS_UNMAPPED,
    ACCESS_READ_ONLY,
    ACCESS_READ_WRITE,
    ACCESS_WRITE_ONLY,
    ACCESS_WRITE_ONE_CLEARS,
    ACCESS_WRITE_CLEARS,
    ACCESS_SHADOW
  } register_access_t;

  typedef struct {
    string            name;
    register_access_t access;
    logic [15:0]      reset_value;
    logic [15:0]      used_bits;
  } register_t;

  function automatic register_t register_entry(string name, register_access_t access, logic [15:0] reset_value,
                                               logic [15:0] used_bits);
    register_t entry;
    entry.name = name;
    entry.access = access;
    entry.reset_value = reset_value;
    entry.used_bits = used_bits;
    return entry;
  endfunction

  // shadow register contents of a parameter set
  function automatic logic [15:0] register_of(params_t set, logic [6:0] address);
    case (address)
      REG_BYPASS: return 16'(set.bypass);
      REG_BULK_DELAY: return 16'(set.bulk_delay);
      REG_FIRST_BIN0: return 16'(set.first_bin0);
      REG_LAST_BIN0: return 16'(set.last_bin0);
      REG_STEP0: return 16'(set.step0);
      REG_GAIN0: return 16'(set.gain0);
      REG_DELAY0: return 16'(set.delay0);
      REG_FIRST_BIN1: return 16'(set.first_bin1);
      REG_LAST_BIN1: return 16'(set.last_bin1);
      REG_STEP1: return 16'(set.step1);
      REG_GAIN1: return 16'(set.gain1);
      REG_DELAY1: return 16'(set.delay1);
      default: return 16'd0;
    endcase
  endfunction

  // what a shadow register keeps of a written value
  function automatic params_t with_register(params_t set, logic [6:0] address, logic [15:0] value);
    case (address)
      REG_BYPASS: set.bypass = value[0];
      REG_BULK_DELAY: set.bulk_delay = (value[7:0] > BULK_MAX) ? BULK_MAX : int'(value[7:0]);
      REG_FIRST_BIN0: set.first_bin0 = value[7:0];
      REG_LAST_BIN0: set.last_bin0 = value[7:0];
      REG_STEP0: set.step0 = value[7:0];
      REG_GAIN0: set.gain0 = value[9:0];
      REG_DELAY0: set.delay0 = value[4:0];
      REG_FIRST_BIN1: set.first_bin1 = value[7:0];
      REG_LAST_BIN1: set.last_bin1 = value[7:0];
      REG_STEP1: set.step1 = value[7:0];
      REG_GAIN1: set.gain1 = value[9:0];
      REG_DELAY1: set.delay1 = value[4:0];
      default: ;
    endcase
    return set;
  endfunction

  function automatic register_t register_info(logic [6:0] address);
    params_t defaults;
    defaults = default_params();
    case (address)
      REG_ID: return register_entry("ID", ACCESS_READ_ONLY, CHIP_ID, 16'hFFFF);
      REG_CONTROL: return register_entry("CONTROL", ACCESS_READ_WRITE, 16'h0000, 16'h0003);
      REG_STATUS: return register_entry("STATUS", ACCESS_WRITE_ONE_CLEARS, 16'h0002, 16'h07FF);
      REG_COMMIT: return register_entry("COMMIT", ACCESS_WRITE_ONLY, 16'h0000, 16'h0000);
      REG_BLOCK_COUNT: return register_entry("BLOCK_COUNT", ACCESS_READ_ONLY, 16'h0000, 16'hFFFF);
      REG_APPLIED_BLOCK: return register_entry("APPLIED_BLOCK", ACCESS_READ_ONLY, 16'h0000, 16'hFFFF);
      REG_BLOCK_CYCLES: return register_entry("BLOCK_CYCLES", ACCESS_READ_ONLY, 16'h0000, 16'hFFFF);
      REG_BLOCK_CYCLES_MAX: return register_entry("BLOCK_CYCLES_MAX", ACCESS_WRITE_CLEARS, 16'h0000, 16'hFFFF);
      REG_SCRATCH: return register_entry("SCRATCH", ACCESS_READ_WRITE, 16'h0000, 16'hFFFF);
      REG_MBIST_CONTROL: return register_entry("MBIST_CONTROL", ACCESS_WRITE_ONLY, 16'h0000, 16'h0000);
      REG_MBIST_STATUS: return register_entry("MBIST_STATUS", ACCESS_READ_ONLY, 16'h0000, 16'h0007);
      REG_MBIST_RESULT: return register_entry("MBIST_RESULT", ACCESS_READ_ONLY, 16'h0000, 16'h01FF);
      REG_MBIST_FIRST_ADDRESS: return register_entry("MBIST_FIRST_ADDRESS", ACCESS_READ_ONLY, 16'h0000, 16'hF1FF);
      REG_MBIST_FIRST_BIT: return register_entry("MBIST_FIRST_BIT", ACCESS_READ_ONLY, 16'h0000, 16'h03FF);
      REG_BYPASS: return register_entry("BYPASS", ACCESS_SHADOW, register_of(defaults, address), 16'h0001);
      REG_BULK_DELAY: return register_entry("BULK_DELAY", ACCESS_SHADOW, register_of(defaults, address), 16'h00FF);
      REG_FIRST_BIN0: return register_entry("FIRST_BIN0", ACCESS_SHADOW, register_of(defaults, address), 16'h00FF);
      REG_LAST_BIN0: return register_entry("LAST_BIN0", ACCESS_SHADOW, register_of(defaults, address), 16'h00FF);
      REG_STEP0: return register_entry("STEP0", ACCESS_SHADOW, register_of(defaults, address), 16'h00FF);
      REG_GAIN0: return register_entry("GAIN0", ACCESS_SHADOW, register_of(defaults, address), 16'h03FF);
      REG_DELAY0: return register_entry("DELAY0", ACCESS_SHADOW, register_of(defaults, address), 16'h001F);
      REG_FIRST_BIN1: return register_entry("FIRST_BIN1", ACCESS_SHADOW, register_of(defaults, address), 16'h00FF);
      REG_LAST_BIN1: return register_entry("LAST_BIN1", ACCESS_SHADOW, register_of(defaults, address), 16'h00FF);
      REG_STEP1: return register_entry("STEP1", ACCESS_SHADOW, register_of(defaults, address), 16'h00FF);
      REG_GAIN1: return register_entry("GAIN1", ACCESS_SHADOW, register_of(defaults, address), 16'h03FF);
      REG_DELAY1: return register_entry("DELAY1", ACCESS_SHADOW, register_of(defaults, address), 16'h001F);
      default: return register_entry($sformatf("unmapped 0x%02h", address), ACCESS_UNMAPPED, 16'h0000, 16'h0000);
    endcase
  endfunction

  function automatic bit self_test_register(logic [6:0] address);
    return address >= REG_MBIST_CONTROL && address <= REG_MBIST_FIRST_BIT;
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

  // power_ram word {e[3:0], m[11:0]} of the value m 2^e, without a hidden bit
  function automatic longint power_value(logic [15:0] word);
    return longint'(word[POWER_MANTISSA-1:0]) <<< word[15:POWER_MANTISSA];
  endfunction

  // The mantissa is truncated, so a value of more than 12 bits is rounded down.
  function automatic logic [15:0] power_word(longint value);
    int exponent;
    exponent = bit_length(value) - POWER_MANTISSA;
    if (exponent < 0) begin
      exponent = 0;
    end
    return {4'(exponent), POWER_MANTISSA'(value >>> exponent)};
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

  // A 12-bit sample enters the engine word at its LSB, so a wider rail adds headroom above the
  // sample and the inverse output keeps the sample's scale.
  function automatic cplx_t widen(int re, int im);
    return cplx(longint'(re), longint'(im));
  endfunction

  // engine word back to a 12-bit sample
  function automatic longint narrow(longint value);
    return sat(value, 12);
  endfunction

  class ocr_model;

    // forward twiddle table: cos and -sin, scaled by 2^(W-2)
    longint twiddle_cos[256];
    longint twiddle_sin[256];

    // canceller state per bin, the power as its power_ram word
    cplx_t coef[256];
    logic [15:0] power[256];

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

    // largest smoothed power written back (its value, not its word), and largest rail of a
    // received spectrum
    longint power_peak;
    longint received_peak;

    // canceller clamps (error, update, gained output, delay ramp) and kept output samples clamped to 12 bits
    longint cancel_clamps;
    longint output_clamps;

    // Per block n: which of T1(n), T2(n), the canceller of block n, T3(n) and the kept half of T3(n)
    // clamped a value, as SAT_* bits. T3(n) and its kept half run in block n + 1.
    logic [SAT_FLAGS-1:0] block_clamps[$];

    function new(params_t initial_set);
      real angle;
      for (int e = 0; e < 256; e++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(e) / 256.0;
        twiddle_cos[e] = round_away($cos(angle) * real'(longint'(1) <<< (W - 2)));
        twiddle_sin[e] = round_away(-$sin(angle) * real'(longint'(1) <<< (W - 2)));
      end
      for (int k = 0; k < 256; k++) begin
        coef[k] = cplx(0, 0);
        power[k] = power_word(POWER_FLOOR);
      end
      next_block = 0;
      engine_clamps = 0;
      power_peak = 0;
      received_peak = 0;
      cancel_clamps = 0;
      output_clamps = 0;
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

    function longint cancel_sat(longint value, int n);
      longint clamped;
      clamped = sat(value, n);
      if (clamped != value) begin
        cancel_clamps++;
      end
      return clamped;
    endfunction

    // kept inverse output back to 12 bits
    function longint output_sample(longint value);
      if (sat(value, 12) != value) begin
        output_clamps++;
      end
      return narrow(value);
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
      longint power_old;
      longint power_sample;
      longint power_new;
      longint divisor;
      int shift;
      longint gradient_re;
      longint gradient_im;
      cplx_t coef_old;
      cplx_t scaled;
      cplx_t ramped;
      longint ramp_clamps;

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
      error = cplx(cancel_sat(received.re - rnd(product_re, COEF_FRACTION), W),
                   cancel_sat(received.im - rnd(product_im, COEF_FRACTION), W));

      // smoothed reference power and normalisation
      power_old = power_value(power[k]);
      power_sample = (reference.re * reference.re + reference.im * reference.im) >>> POWER_SHIFT;
      power_new = power_old + ((power_sample - power_old) >>> 4);
      divisor = power_new;
      if (power_sample > divisor) begin
        divisor = power_sample;
      end
      if (POWER_FLOOR > divisor) begin
        divisor = POWER_FLOOR;
      end
      shift = bit_length(divisor) + 2 * W - 30;

      // NLMS update, error times conjugate reference
      gradient_re = error.re * reference.re + error.im * reference.im;
      gradient_im = error.im * reference.re - error.re * reference.im;
      coef[k] = cplx(cancel_sat(coef_old.re + rnd(mu * gradient_re, shift), 16),
                     cancel_sat(coef_old.im + rnd(mu * gradient_im, shift), 16));
      power[k] = power_word(power_new);
      if (power_value(power[k]) > power_peak) begin
        power_peak = power_value(power[k]);
      end

      // gain and delay ramp
      scaled = cplx(cancel_sat(rnd(error.re * gain, 8), W), cancel_sat(rnd(error.im * gain, 8), W));
      ramp_clamps = engine_clamps;
      ramped = tmul(scaled, (k * delay) % 256, 1'b0);
      cancel_clamps += engine_clamps - ramp_clamps;
      return ramped;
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
      logic [SAT_FLAGS-1:0] flags;
      longint clamps_before;

      set = params_for(next_block);

      for (int i = 0; i < 256; i++) begin
        index = 128 * (next_block - 1) + i;
        frame[i] = (index < 0) ? cplx(0, 0) : widen(x_re[index], x_im[index]);
      end
      clamps_before = engine_clamps;
      transform(frame, 1'b0, received);
      flags[SAT_RX] = engine_clamps != clamps_before;
      for (int p = 0; p < 256; p++) begin
        if (received[p].re > received_peak) received_peak = received[p].re;
        if (-received[p].re > received_peak) received_peak = -received[p].re;
        if (received[p].im > received_peak) received_peak = received[p].im;
        if (-received[p].im > received_peak) received_peak = -received[p].im;
      end

      for (int i = 0; i < 256; i++) begin
        index = 128 * (next_block - 1) - HIST_LAG - set.bulk_delay + i;
        frame[i] = (index < 0) ? cplx(0, 0) : widen(y_re[index], y_im[index]);
      end
      clamps_before = engine_clamps;
      transform(frame, 1'b0, reference);
      flags[SAT_REF] = engine_clamps != clamps_before;

      clamps_before = cancel_clamps;
      for (int p = 0; p < 256; p++) begin
        cleaned[bit_reverse8(p)] = cancel_bin(bit_reverse8(p), received[p], reference[p], set);
      end
      flags[SAT_CANCEL] = cancel_clamps != clamps_before;

      clamps_before = engine_clamps;
      transform(cleaned, 1'b1, output_stream);
      flags[SAT_INV] = engine_clamps != clamps_before;
      clamps_before = output_clamps;
      for (int p = 0; p < 256; p++) begin
        t = bit_reverse8(p);
        if (t >= 128) begin
          kept_re[t - 128] = int'(output_sample(output_stream[p].re));
          kept_im[t - 128] = int'(output_sample(output_stream[p].im));
        end
      end
      flags[SAT_OUT] = output_clamps != clamps_before;
      block_clamps.push_back(flags);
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
