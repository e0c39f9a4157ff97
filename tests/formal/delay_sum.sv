// The delay model's split adder against the plain sum of its operands, bound into delay_model for its proof.
module delay_sum_check (
  input logic        clk,
  input logic [39:0] operand_delay,
  input logic [31:0] operand_rate,
  input logic [41:0] sum
);

  clock_toggle u_toggle (
    .clk (clk)
  );

  // The operands are registers, so the induction step starts them anywhere
  // and the check covers every pair of values.
  always_comb begin
    plain_sum: assert (sum == {2'b00, operand_delay} + {{10{operand_rate[31]}}, operand_rate});
  end

endmodule

bind delay_model delay_sum_check u_sum_check (
  .clk           (clk),
  .operand_delay (operand_delay),
  .operand_rate  (operand_rate),
  .sum           (sum)
);
