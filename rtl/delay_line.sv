// Chain of kit delay cells; CELL picks dlygate4sd1, sd2 or sd3
module delay_line #(
  parameter int STAGES = 12,
  parameter int CELL = 3
) (
  input  logic a,
  output logic x
);

  (* dont_touch = "true" *)
  logic [STAGES:0] tap;

  assign tap[0] = a;

  for (genvar i = 0; i < STAGES; i++) begin : gen_stage
    if (CELL == 1) begin : gen_sd1
      (* keep *)
      sg13g2_dlygate4sd1_1 delay_cell (
        .A(tap[i]),
        .X(tap[i+1])
      );
    end else if (CELL == 2) begin : gen_sd2
      (* keep *)
      sg13g2_dlygate4sd2_1 delay_cell (
        .A(tap[i]),
        .X(tap[i+1])
      );
    end else begin : gen_sd3
      (* keep *)
      sg13g2_dlygate4sd3_1 delay_cell (
        .A(tap[i]),
        .X(tap[i+1])
      );
    end
  end

  assign x = tap[STAGES];

endmodule
