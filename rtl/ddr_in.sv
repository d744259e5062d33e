// DDR capture of one ADC lane
module ddr_in (
  input  logic rx_clk,
  input  logic lane,
  output logic rise_q,
  output logic fall_q
);

  logic lane_delayed;
  logic rx_clk_n;

  // Each lane inverts its own clock, so the falling-edge register's insertion
  // follows the rising one's instead of hanging on one shared inverter.
  clock_inverter u_clock_inverter (
    .clk(rx_clk),
    .clk_n(rx_clk_n)
  );

  // Both capture registers sit behind one chain, so the rising and the
  // falling register see the same data delay and the chain sets the hold
  // margin of both.
  delay_line u_delay (
    .a(lane),
    .x(lane_delayed)
  );

  always_ff @(posedge rx_clk) begin
    rise_q <= lane_delayed;
  end

  always_ff @(posedge rx_clk_n) begin
    fall_q <= lane_delayed;
  end

endmodule
