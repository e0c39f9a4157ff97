// Latch-based clock gate with a test enable for scan shift.
module clock_gate (
  input  logic clk,
  input  logic reset_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  logic open;

  // The gate is also open in reset. The flops behind it reset asynchronously,
  // but a simulation whose reset is low from time zero resets them only on a
  // clock edge.
  assign open = enable || !reset_n;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (open),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
