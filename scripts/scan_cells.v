// Shift-simulation models of the clock gate and the lockup latch.

// The Liberty view describes the gate by a state table, which gives no model.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// The latch updates in the non-blocking region, so a falling-edge flop behind
// it takes the value from before the edge, as it does when shift hold is met.
module sg13g2_dllrq_1 (
  input      D,
  input      GATE_N,
  input      RESET_B,
  output reg Q
);

  always @*
    if (!RESET_B)
      Q <= 1'b0;
    else if (!GATE_N)
      Q <= D;

endmodule
