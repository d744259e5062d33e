// Single-port 512x32 SRAM with its self-test collar
module sram_1p_512x32
  import ocr_pkg::*;
#(
  parameter int MBIST_INDEX = 0,
  parameter int FUNCTIONAL_WIDTH = 32
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // memory self-test
  input  logic           core_rst_n,
  input  logic           test_enable,
  input  mbist_command_t mbist_command,
  output mbist_result_t  mbist_result
);

  logic [31:0] macro_data;
  logic        collar_clk;

  // self-test collar
  logic        bist_enable;
  logic        bist_memory_enable;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic [31:0] bist_data;

  mbist_collar #(
    .INDEX(MBIST_INDEX),
    .WIDTH(32),
    .ADDRESS_WIDTH(9),
    .SINGLE_PORT(1'b1)
  ) u_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .command(mbist_command),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .result(mbist_result),
    .gated_clk(collar_clk)
  );

  // A_DLY tied high as the datasheet asks
  RM_IHPSG13_1P_512x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write_enable),
    .A_REN(enable & ~write_enable),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_data[FUNCTIONAL_WIDTH-1:0] <= macro_data[FUNCTIONAL_WIDTH-1:0];
  end

  // Bits above the function's width serve only the self-test's compare, so they take the
  // collar's clock, which runs only during a test.
  if (FUNCTIONAL_WIDTH < 32) begin : g_test_bits
    always_ff @(posedge collar_clk) begin
      read_data[31:FUNCTIONAL_WIDTH] <= macro_data[31:FUNCTIONAL_WIDTH];
    end
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, because the registers can start at any value.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The datasheet asks for one idle edge, with MEN and BIST_MEN at 0, before and after every
  // change of BIST_EN. The Liberty model does not check it.
  idle_at_bist_switch: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    bist_enable != $past(bist_enable) |-> !enable && !bist_memory_enable && !$past(enable) && !$past(bist_memory_enable))
  else $error("access next to a change of BIST_EN");
`endif

endmodule
