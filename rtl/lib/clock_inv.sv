// Clock inverter for logic on the falling edge.
module clock_inv (
  input  logic clk,
  output logic clk_n
);

  sg13g2_inv_2 u_inv (
    .A (clk),
    .Y (clk_n)
  );

endmodule
