// Carrier phase accumulator with wipe-off of one sample pair per step.
module carrier_nco (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              restart,
  input  logic              advance,
  input  logic [31:0]       step,
  input  logic signed [3:0] sample_i,
  input  logic signed [3:0] sample_q,
  output logic signed [6:0] wiped_i,
  output logic signed [6:0] wiped_q
);

  logic [31:0]       phase;
  logic signed [2:0] cosine;
  logic signed [2:0] sine;
  logic signed [6:0] rotated_i;
  logic signed [6:0] rotated_q;
  logic              step_clk;

  // PHASE TABLE
  always_comb begin
    unique case (phase[31:29])
      3'd0:    cosine = 3'sd3;
      3'd1:    cosine = 3'sd1;
      3'd2:    cosine = -3'sd1;
      3'd3:    cosine = -3'sd3;
      3'd4:    cosine = -3'sd3;
      3'd5:    cosine = -3'sd1;
      3'd6:    cosine = 3'sd1;
      default: cosine = 3'sd3;
    endcase
  end

  always_comb begin
    unique case (phase[31:29])
      3'd0:    sine = 3'sd1;
      3'd1:    sine = 3'sd3;
      3'd2:    sine = 3'sd3;
      3'd3:    sine = 3'sd1;
      3'd4:    sine = -3'sd1;
      3'd5:    sine = -3'sd3;
      3'd6:    sine = -3'sd3;
      default: sine = -3'sd1;
    endcase
  end

  // WIPE-OFF
  assign rotated_i = 7'(sample_i) * 7'(cosine) + 7'(sample_q) * 7'(sine);
  assign rotated_q = 7'(sample_q) * 7'(cosine) - 7'(sample_i) * 7'(sine);

  // STEP
  clock_gate u_step_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (restart || advance),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= '0;
      wiped_i <= '0;
      wiped_q <= '0;
    end else if (restart) begin
      phase <= '0;
    end else if (advance) begin
      phase   <= phase + step;
      wiped_i <= rotated_i;
      wiped_q <= rotated_q;
    end
  end

endmodule
