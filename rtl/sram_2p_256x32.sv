// Two-port 256x32 SRAM, port A writes, port B reads, read data registered at the macro
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  // BIST tied off; A_DLY and B_DLY tied high as the datasheet asks. Port A only writes and port B
  // only reads, so A_WEN and B_REN are tied high and each access hangs on its port's MEN alone.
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
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_data),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // the macro's clock-to-output takes most of the period, so register it here
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
