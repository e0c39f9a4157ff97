// Reset synchroniser whose output asserts and releases at clock edges.
module clocked_reset_sync #(
  parameter bit WARNED = 1'b0   // one more stage, with a warning one edge ahead
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic warning_n,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // No reset of its own, because the reset that it samples is held low for
  // longer than the edges that fill it
  always_ff @(posedge clk) begin
    first_stage  <= rst_in_n;
    second_stage <= first_stage;
  end

  // Test mode holds both outputs inactive for scan shift
  assign warning_n = second_stage | test_mode;

  if (WARNED) begin : g_warned
    logic third_stage;

    always_ff @(posedge clk) begin
      third_stage <= second_stage;
    end

    assign rst_out_n = third_stage | test_mode;
  end else begin : g_plain
    assign rst_out_n = second_stage | test_mode;
  end

endmodule
