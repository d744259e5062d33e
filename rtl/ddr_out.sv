// DDR launch of one DAC lane or of dac_clk
//
// The pin is the XOR of a rising-edge and a falling-edge register. Each
// register stores its new pin value XOR the other register, so the pin takes
// rise_value after a rising edge and fall_value after a falling edge, and only
// one XOR input changes at a time. There is no reset: while zero is asserted
// both registers load the pin value 0, so every transition stays on an rx_clk
// edge.
module ddr_out (
  input  logic rx_clk,
  input  logic zero,
  input  logic rise_value,
  input  logic fall_value,
  output logic pin
);

  logic rise_q;
  logic fall_q;
  logic rx_clk_n;

  // Each launch pair inverts its own clock, so the falling-edge register's
  // insertion follows the rising one's instead of hanging on one shared inverter.
  clock_inverter u_clock_inverter (
    .clk(rx_clk),
    .clk_n(rx_clk_n)
  );

  always_ff @(posedge rx_clk) begin
    rise_q <= (rise_value & ~zero) ^ fall_q;
  end

  always_ff @(posedge rx_clk_n) begin
    fall_q <= (fall_value & ~zero) ^ rise_q;
  end

  assign pin = rise_q ^ fall_q;

endmodule
