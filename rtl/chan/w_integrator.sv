// W-chip integrator that forms a soft estimate of each W bit from the direct signal.
module w_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               sample_valid,    // pair taken this cycle
  input  logic               code_chip,
  input  logic               code_boundary,
  input  logic [10:0]        w_count,
  input  logic signed [6:0]  wiped_i,         // loaded with the pair by the carrier NCO
  output logic               estimate_valid,
  output logic [10:0]        estimate_wchip,
  output logic signed [15:0] estimate
);

  localparam logic signed [23:0] ESTIMATE_MAX = 24'sd32767;
  localparam logic signed [23:0] ESTIMATE_MIN = -24'sd32768;

  logic               pair_valid;
  logic               pair_chip;
  logic               pair_boundary;
  logic [10:0]        pair_wchip;
  logic signed [23:0] term;
  logic signed [23:0] sum;
  logic signed [15:0] saturated;
  logic               sample_clk;
  logic               sum_clk;

  // CODE SAMPLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= sample_valid;
    end
  end

  clock_gate u_sample_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gclk        (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_chip     <= 1'b0;
      pair_boundary <= 1'b0;
      pair_wchip    <= '0;
    end else if (sample_valid) begin
      pair_chip     <= code_chip;
      pair_boundary <= code_boundary;
      pair_wchip    <= w_count - 11'd1;
    end
  end

  // INTEGRATE
  // The sum is 24 bits wide and wraps, which is exact for W chips of up to 2^18 samples.
  assign term = pair_chip ? -24'(wiped_i) : 24'(wiped_i);

  always_comb begin
    if (sum > ESTIMATE_MAX) begin
      saturated = 16'sh7fff;
    end else if (sum < ESTIMATE_MIN) begin
      saturated = 16'sh8000;
    end else begin
      saturated = sum[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else if (restart) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= pair_valid && pair_boundary;
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (restart || pair_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum            <= '0;
      estimate_wchip <= '0;
      estimate       <= '0;
    end else if (restart) begin
      sum <= '0;
    end else if (pair_valid && pair_boundary) begin
      sum            <= term;
      estimate_wchip <= pair_wchip;
      estimate       <= saturated;
    end else if (pair_valid) begin
      sum <= sum + term;
    end
  end

endmodule
