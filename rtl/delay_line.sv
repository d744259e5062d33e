// Chain of kit delay cells in front of the ADC capture registers
module delay_line #(
  parameter int STAGES = 12
) (
  input  logic a,
  output logic x
);

  logic [STAGES:0] tap;

  assign tap[0] = a;

  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    (* keep *)
    sg13g2_dlygate4sd3_1 delay_cell (
      .A(tap[i]),
      .X(tap[i+1])
    );
  end

  assign x = tap[STAGES];

endmodule
