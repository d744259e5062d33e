// Shared parameters of the Maewo-OCR core
package ocr_pkg;

  // Engine word length per rail. maewo_ocr builds at 12 bits, and the design description of
  // maewo_ocr14 defines OCR_RAIL_WIDTH as 14.
`ifdef OCR_RAIL_WIDTH
  localparam int RAIL_WIDTH = `OCR_RAIL_WIDTH;
`else
  localparam int RAIL_WIDTH = 12;
`endif

  // tag carried through the engine: {block[TAG_W-3:0], kind[1:0]}
  localparam int TAG_W = 6;
  localparam logic [1:0] KIND_T1 = 2'd1;
  localparam logic [1:0] KIND_T2 = 2'd2;
  localparam logic [1:0] KIND_T3 = 2'd3;

  // reference history
  localparam int HIST_LAG = 352;
  localparam int BULK_MAX = 143;

  // canceller
  localparam int DELAY_MAX = 31;

  // Floor of the normaliser. The reference power pw scales as 2^-(2W-24), so 2^(35 - 2W) stands for
  // the same reference at every width, which is 2048 at 12 bits and 128 at 14 bits.
  function automatic int power_floor(input int width);
    return 1 << (35 - 2 * width);
  endfunction

  // sequencing
  localparam int CLEAR_CYCLES = 512;
  localparam int ENGINE_LATENCY = 273;
  localparam int TMUL_LATENCY = 3;
  localparam int CANCEL_LATENCY = 11;
  localparam int BLOCK_SPACING = ENGINE_LATENCY + CANCEL_LATENCY + 493;

  // Playback pops y[j] together with x[255 + PLAY_LEAD + j], so the lead counts samples, not cycles.
  localparam int PLAY_LEAD = 120;

  // channel parameter set, as committed by the host
  typedef struct packed {
    logic       bypass;
    logic [7:0] bulk_delay;
    logic [7:0] first_bin0;
    logic [7:0] last_bin0;
    logic [7:0] step0;
    logic [9:0] gain0;
    logic [4:0] delay0;
    logic [7:0] first_bin1;
    logic [7:0] last_bin1;
    logic [7:0] step1;
    logic [9:0] gain1;
    logic [4:0] delay1;
  } param_set_t;

  localparam param_set_t PARAM_DEFAULT = '{
    bypass: 1'b0,
    bulk_delay: 8'd0,
    first_bin0: 8'd160,
    last_bin0: 8'd255,
    step0: 8'd32,
    gain0: 10'd256,
    delay0: 5'd0,
    first_bin1: 8'd0,
    last_bin1: 8'd95,
    step1: 8'd32,
    gain1: 10'd256,
    delay1: 5'd0
  };

  // register file
  localparam logic [15:0] ID_VALUE = (RAIL_WIDTH == 12) ? 16'h4F43 : 16'h4F4E;

  // memory self-test
  localparam int MBIST_MACROS = 9;

  // command from the controller to every collar
  typedef struct packed {
    logic       bist_enable;
    logic [3:0] macro;
    logic [8:0] address;
    logic       write;
    logic       read;
    logic       polarity;
    logic       checkerboard;
  } mbist_command_t;

  // A collar drives its result only for its own reads, so the results of all collars are
  // combined by OR into one bus.
  typedef struct packed {
    logic       mismatch;
    logic [4:0] bit_index;
  } mbist_result_t;

endpackage
