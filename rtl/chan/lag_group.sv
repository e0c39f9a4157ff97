// Group of up to eight lags with its own clock gate, sample copy and code taps.
module lag_group #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              restart,
  input  logic              strobe,
  input  logic signed [6:0] sample_i,
  input  logic signed [6:0] sample_q,
  input  logic              tap_chip_in,      // code sample of the lag before this group
  input  logic              tap_boundary_in,
  input  logic              tap_written_in,   // boundary opens a written sweep
  output logic              tap_chip_out,
  output logic              tap_boundary_out,
  output logic              tap_written_out,
  output logic              dump_valid,
  output logic [2:0]        dump_lane,
  output logic [13:0]       dump_i,
  output logic [13:0]       dump_q,
  input  logic              dump_taken
);

  logic                     group_strobe;
  logic                     group_restart;
  logic signed [6:0]        copy_i;
  logic signed [6:0]        copy_q;
  logic                     gclk;
  logic                     copy_clk;
  logic                     capture_clk;
  logic                     capture;
  logic [LANES-1:0]         tap_chip;
  logic [LANES-1:0]         tap_boundary;
  logic [LANES-1:0]         tap_written;
  logic [LANES-1:0]         lane_chip;
  logic [LANES-1:0]         lane_boundary;
  logic [LANES-1:0]         lane_written;
  logic [LANES-1:0]         lane_dump;
  logic signed [13:0]       sum_i [LANES];
  logic signed [13:0]       sum_q [LANES];
  logic [13:0]              selected_i;
  logic [13:0]              selected_q;
  logic [2:0]               selected_lane;

  // LOCAL COPIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_strobe  <= 1'b0;
      group_restart <= 1'b0;
    end else begin
      group_strobe  <= strobe;
      group_restart <= restart;
    end
  end

  clock_gate u_copy_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (strobe),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_i <= '0;
      copy_q <= '0;
    end else if (strobe) begin
      copy_i <= sample_i;
      copy_q <= sample_q;
    end
  end

  // Taps and sums load on the same edge as the sample copy, so every input
  // of a lane's adder changes once a pair and its sum bits settle once. A sum
  // then holds the pairs before the one in its tap, which is what a dump reads.
  clock_gate u_clock_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (strobe || group_restart),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // SHIFT LINE
  always_comb begin
    lane_chip[0]     = tap_chip_in;
    lane_boundary[0] = tap_boundary_in;
    lane_written[0]  = tap_written_in;
    for (int k = 1; k < LANES; k++) begin
      lane_chip[k]     = tap_chip[k-1];
      lane_boundary[k] = tap_boundary[k-1];
      lane_written[k]  = tap_written[k-1];
    end
  end

  assign lane_dump = tap_boundary & tap_written;

  // Restart clears only the written flags. Sums and taps left from before can
  // reach no written sweep, because every lane passes a boundary first.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_chip     <= '0;
      tap_boundary <= '0;
      tap_written  <= '0;
    end else begin
      tap_chip     <= lane_chip;
      tap_boundary <= lane_boundary;
      tap_written  <= group_restart ? '0 : lane_written;
    end
  end

  assign tap_chip_out     = tap_chip[LANES-1];
  assign tap_boundary_out = tap_boundary[LANES-1];
  assign tap_written_out  = tap_written[LANES-1];

  // ACCUMULATORS
  // A negative term is added as the inverted sample with a carry in, which
  // saves the separate negation.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [13:0] base_i;
    logic signed [13:0] base_q;
    logic signed [6:0]  flipped_i;
    logic signed [6:0]  flipped_q;

    assign base_i    = tap_boundary[k] ? 14'sd0 : sum_i[k];
    assign base_q    = tap_boundary[k] ? 14'sd0 : sum_q[k];
    assign flipped_i = copy_i ^ {7{tap_chip[k]}};
    assign flipped_q = copy_q ^ {7{tap_chip[k]}};

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        sum_i[k] <= '0;
        sum_q[k] <= '0;
      end else begin
        sum_i[k] <= base_i + 14'(flipped_i) + 14'(tap_chip[k]);
        sum_q[k] <= base_q + 14'(flipped_q) + 14'(tap_chip[k]);
      end
    end
  end

  // DUMP CAPTURE
  // Boundaries are a W chip apart in the line, so at most one lane of a group
  // dumps on a pair and the sums can be ORed together.
  always_comb begin
    selected_i    = '0;
    selected_q    = '0;
    selected_lane = '0;
    for (int k = 0; k < LANES; k++) begin
      if (lane_dump[k]) begin
        selected_i    = selected_i | sum_i[k];
        selected_q    = selected_q | sum_q[k];
        selected_lane = selected_lane | 3'(k);
      end
    end
  end

  assign capture = group_strobe && |lane_dump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (group_restart) begin
      dump_valid <= 1'b0;
    end else if (capture) begin
      dump_valid <= 1'b1;
    end else if (dump_taken) begin
      dump_valid <= 1'b0;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_lane <= '0;
      dump_i    <= '0;
      dump_q    <= '0;
    end else if (!group_restart && capture) begin
      dump_lane <= selected_lane;
      dump_i    <= selected_i;
      dump_q    <= selected_q;
    end
  end

endmodule
