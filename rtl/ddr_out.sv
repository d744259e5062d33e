// DDR launch of one DAC lane or of dac_clk
//
// The pin is the XOR of a rising-edge and a falling-edge register. Each
// register stores its new pin value XOR the other register, so the pin takes
// rise_value after a rising edge and fall_value after a falling edge, and only
// one XOR input changes at a time. There is no reset: while zero is asserted
// both registers load the pin value 0, so every transition stays on an rx_clk
// edge. The XOR and the pad driver are kit cells, so every lane and dac_clk
// leave through the same cells, and a lane can add a short delay chain that
// centres its edges in the window after the forwarded clock.
module ddr_out #(
  parameter int DELAY_STAGES = 0
) (
  input  logic rx_clk,
  input  logic zero,
  input  logic rise_value,
  input  logic fall_value,
  output logic pin
);

  logic rise_q;
  logic fall_q;
  logic rx_clk_n;
  // Synthesis buffered the pin path of one lane with an inverter pair, which put that lane
  // 0.12 ns later than the others, so these nets take no buffers.
  (* dont_touch = "true" *)
  logic combined;
  (* dont_touch = "true" *)
  logic delayed;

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

  // pin path
  (* keep *)
  sg13g2_xor2_1 combine_cell (
    .A(rise_q),
    .B(fall_q),
    .X(combined)
  );

  delay_line #(
    .STAGES(DELAY_STAGES),
    .CELL(2)
  ) u_lane_delay (
    .a(combined),
    .x(delayed)
  );

  (* keep *)
  sg13g2_buf_8 driver_cell (
    .A(delayed),
    .X(pin)
  );

endmodule
