// Reset synchroniser with asynchronous assertion and release after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic reset_n;
  logic first_stage;
  logic second_stage;

  // Test mode keeps both flops out of reset for scan shift
  assign reset_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_out_n = second_stage | test_mode;

endmodule
