// Code phase accumulator whose carry steps a P-code generator.
module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        advance,
  input  logic [31:0] step,
  output logic        carry
);

  logic [31:0] phase;
  logic [32:0] next_phase;
  logic        step_clk;

  assign next_phase = {1'b0, phase} + {1'b0, step};
  assign carry      = advance & next_phase[32];

  clock_gate u_step_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (restart || advance),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (restart) begin
      phase <= '0;
    end else if (advance) begin
      phase <= next_phase[31:0];
    end
  end

endmodule
