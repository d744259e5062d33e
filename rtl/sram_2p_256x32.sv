// Two-port 256x32 SRAM with its self-test collar. Port A writes, port B reads.
module sram_2p_256x32
  import ocr_pkg::*;
#(
  parameter int MBIST_INDEX = 0,
  parameter int FUNCTIONAL_WIDTH = 32
) (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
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
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic [31:0] bist_data;

  mbist_collar #(
    .INDEX(MBIST_INDEX),
    .WIDTH(32),
    .ADDRESS_WIDTH(8),
    .SINGLE_PORT(1'b0)
  ) u_collar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .command(mbist_command),
    .read_data(read_data),
    .bist_enable(bist_enable),
    .bist_memory_enable(),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .result(mbist_result),
    .gated_clk(collar_clk)
  );

  // A_DLY and B_DLY tied high as the datasheet asks. Port A only writes and port B only reads, in
  // the self-test too, so A_WEN and B_REN are tied high and each access hangs on its port's MEN
  // alone. The self-test drives each port's BIST_MEN and its one used enable from one register.
  RM_IHPSG13_2P_256x32_c2_bm_bist macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_write),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_data),
    .B_BM(32'd0),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_enable),
    .B_BIST_MEN(bist_read),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(bist_read),
    .B_BIST_ADDR(bist_address),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // the macro's clock-to-output takes most of the period, so register it here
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
  // change of a port's BIST_EN. The Liberty models do not check it.
  port_a_idle_at_bist_switch: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    bist_enable != $past(bist_enable) |-> !write_enable && !bist_write && !$past(write_enable) && !$past(bist_write))
  else $error("port A accessed next to a change of BIST_EN");

  port_b_idle_at_bist_switch: assert property (@(posedge clk) disable iff (!core_rst_n || !reset_seen)
    bist_enable != $past(bist_enable) |-> !read_enable && !bist_read && !$past(read_enable) && !$past(bist_read))
  else $error("port B accessed next to a change of BIST_EN");
`endif

endmodule
