// Three cells for the bad-input case of scripts/power_by_unit.py: a register of the framer, the
// gate that feeds it, and a clock buffer that clocks it
module maewo_ocr (clk, a);
  input clk;
  input a;
  wire n1;
  wire n2;
  sg13g2_buf_8 clkbuf_leaf_0 (.A(clk), .X(n2));
  sg13g2_inv_1 _100_ (.A(a), .Y(n1));
  sg13g2_sdfrbpq_1 \u_core.u_framer.sample_count[0]$_DFF_PP0_  (.Q(), .CLK(n2), .RESET_B(a), .SCD(a), .D(n1), .SCE(a));
endmodule
