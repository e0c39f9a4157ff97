// Reset synchroniser whose output asserts and releases at clock edges.
module clocked_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // No reset of its own, because the reset that it samples is held low for
  // longer than the two edges that fill it
  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  // Test mode holds the output inactive for scan shift
  assign rst_out_n = second_stage | test_mode;

endmodule
