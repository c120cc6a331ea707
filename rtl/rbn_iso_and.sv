// Bank of AND clamps with an active-high enable.
module rbn_iso_and #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  logic             enable,
  output logic [WIDTH-1:0] x
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A (a[i]),
      .B (enable),
      .X (x[i])
    );
  end

endmodule
