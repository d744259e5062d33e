// Local clock inverter for falling-edge registers, kit cell
module clock_inverter (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_2 inverter_cell (
    .A(clk),
    .Y(clk_n)
  );

endmodule
