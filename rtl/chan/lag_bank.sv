// Shift line of the reflected code and the lag accumulators in groups of eight.
module lag_bank #(
  parameter int LAGS = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              restart,
  input  logic              strobe,           // one reflected pair
  input  logic signed [6:0] sample_i,
  input  logic signed [6:0] sample_q,
  input  logic              code_chip,
  input  logic              code_boundary,
  input  logic              code_written,     // boundary opens a written sweep
  output logic              lag_valid,
  output logic [5:0]        lag_index,
  output logic [13:0]       lag_i,
  output logic [13:0]       lag_q
);

  localparam int GROUPS = (LAGS + 7) / 8;

  logic [GROUPS:0]   chain_chip;
  logic [GROUPS:0]   chain_boundary;
  logic [GROUPS:0]   chain_written;
  logic [GROUPS-1:0] group_dump_valid;
  logic [GROUPS-1:0] group_dump_taken;
  logic [2:0]        group_dump_lane [GROUPS];
  logic [13:0]       group_dump_i [GROUPS];
  logic [13:0]       group_dump_q [GROUPS];
  logic              found;
  logic [2:0]        pick;
  logic              unused_chain_end;
  logic              lag_clk;

  // GROUPS
  assign chain_chip[0]     = code_chip;
  assign chain_boundary[0] = code_boundary;
  assign chain_written[0]  = code_written;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LANES = (g == GROUPS - 1) ? LAGS - 8 * (GROUPS - 1) : 8;

    lag_group #(
      .LANES (LANES)
    ) u_group (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .restart          (restart),
      .strobe           (strobe),
      .sample_i         (sample_i),
      .sample_q         (sample_q),
      .tap_chip_in      (chain_chip[g]),
      .tap_boundary_in  (chain_boundary[g]),
      .tap_written_in   (chain_written[g]),
      .tap_chip_out     (chain_chip[g+1]),
      .tap_boundary_out (chain_boundary[g+1]),
      .tap_written_out  (chain_written[g+1]),
      .dump_valid       (group_dump_valid[g]),
      .dump_lane        (group_dump_lane[g]),
      .dump_i           (group_dump_i[g]),
      .dump_q           (group_dump_q[g]),
      .dump_taken       (group_dump_taken[g])
    );
  end

  assign unused_chain_end = chain_chip[GROUPS] ^ chain_boundary[GROUPS] ^ chain_written[GROUPS];

  // DRAIN
  // Only one group holds a dump in normal operation. While the offset slews
  // down, two sweeps can overlap in the line, and then the lowest group goes
  // first and the two dumps of a pair leave in ascending lag order.
  always_comb begin
    found = 1'b0;
    pick  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (!found && group_dump_valid[g]) begin
        found = 1'b1;
        pick  = 3'(g);
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_taken
    assign group_dump_taken[g] = found && pick == 3'(g);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
    end else if (restart) begin
      lag_valid <= 1'b0;
    end else begin
      lag_valid <= found;
    end
  end

  clock_gate u_lag_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (found),
    .test_enable (scan_en),
    .gclk        (lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_index <= '0;
      lag_i     <= '0;
      lag_q     <= '0;
    end else if (!restart && found) begin
      lag_index <= {pick, group_dump_lane[pick]};
      lag_i     <= group_dump_i[pick];
      lag_q     <= group_dump_q[pick];
    end
  end

endmodule
