// Core clock of the proofs, toggled at every solver step.
module clock_toggle (
  input clk
);

  reg last = 1'b0;

  always @($global_clock) begin
    last <= clk;
  end

  always @* begin
    toggle: assume (clk != last);
  end

endmodule
