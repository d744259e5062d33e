// Shared parameters of the Maewo-OCR core
package ocr_pkg;

  // engine word length per rail
  localparam int RAIL_WIDTH = 14;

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
  localparam int POWER_FLOOR = 16;

  // sequencing
  localparam int CLEAR_CYCLES = 512;
  localparam int ENGINE_LATENCY = 0;
  localparam int CANCEL_LATENCY = 0;
  localparam int BLOCK_SPACING = 800;
  localparam int PLAY_OFFSET = 0;

  // register file
  localparam logic [15:0] ID_VALUE = 16'h4F43;

endpackage
