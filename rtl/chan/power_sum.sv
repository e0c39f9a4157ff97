// Lag power and read-modify-write of the waveform being summed.
module power_sum #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // new coherent sums
  input  logic        sum_valid,
  input  logic [5:0]  sum_index,
  input  logic [15:0] sum_i_upper,
  input  logic [15:0] sum_q_upper,
  input  logic [4:0]  sum_tag,            // {power, first, done, buffer}
  input  logic [3:0]  pow_shift,

  // waveform memory, port A
  output logic        memory_enable,
  output logic        memory_write,
  output logic        memory_read,
  output logic [7:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data,

  output logic        complete,           // last word of a waveform written
  output logic        saturated
);

  localparam logic [5:0] LAST_LAG = 6'(LAGS - 1);

  logic               square_clk;
  logic               head_clk;
  logic               first_clk;
  logic               second_clk;
  logic               power_clk;
  logic               sum_clk;

  logic               take;
  logic signed [15:0] root;
  logic signed [23:0] partial_high;
  logic signed [24:0] partial_low;
  logic [31:0]        square;

  logic [15:0]        hold_q;
  logic               stage1_valid;
  logic [5:0]         stage1_index;
  logic [3:0]         stage1_tag;         // {first, done, buffer}
  logic [31:0]        square_i;

  logic               stage2_valid;
  logic [5:0]         stage2_index;
  logic [3:0]         stage2_tag;
  logic [31:0]        square_q;

  logic               stage3_valid;
  logic [5:0]         stage3_index;
  logic [3:0]         stage3_tag;
  logic [31:0]        power;
  logic [31:0]        wave_read;
  logic [32:0]        total;

  logic               stage4_valid;
  logic [5:0]         stage4_index;
  logic [3:0]         stage4_tag;

  logic               stage5_valid;
  logic [5:0]         stage5_index;
  logic [2:0]         stage5_tag;         // {done, buffer}
  logic [31:0]        wave_sum;

  // STAGE VALIDS
  assign take = sum_valid && sum_tag[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // SQUARES
  // One squarer takes I in the first cycle and Q in the next, split at bit 8
  // like the estimate multiply.
  assign root   = stage1_valid ? hold_q : sum_i_upper;
  assign square = {partial_high, 8'd0} + {{7{partial_low[24]}}, partial_low};

  // Each stage of the pipeline has its own clock gate, open in the cycles
  // in which its valid data arrives.
  clock_gate u_square_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (take || stage1_valid),
    .test_enable (scan_en),
    .gclk        (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low  <= '0;
    end else begin
      partial_high <= root * $signed(root[15:8]);
      partial_low  <= root * $signed({1'b0, root[7:0]});
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q       <= '0;
      stage1_index <= '0;
      stage1_tag   <= '0;
    end else begin
      hold_q       <= sum_q_upper;
      stage1_index <= sum_index;
      stage1_tag   <= sum_tag[3:0];
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_i     <= '0;
      stage2_index <= '0;
      stage2_tag   <= '0;
    end else begin
      square_i     <= square;
      stage2_index <= stage1_index;
      stage2_tag   <= stage1_tag;
    end
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_q     <= '0;
      stage3_index <= '0;
      stage3_tag   <= '0;
    end else begin
      square_q     <= square;
      stage3_index <= stage2_index;
      stage3_tag   <= stage2_tag;
    end
  end

  // POWER
  // Each square is at most 2^30, so the sum fits 32 bits before the shift.
  clock_gate u_power_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gclk        (power_clk)
  );

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power        <= '0;
      wave_read    <= '0;
      stage4_index <= '0;
      stage4_tag   <= '0;
    end else begin
      power        <= (square_i + square_q) >> pow_shift;
      wave_read    <= memory_read_data;
      stage4_index <= stage3_index;
      stage4_tag   <= stage3_tag;
    end
  end

  // ADD AND SATURATE
  assign total = {1'b0, wave_read} + {1'b0, power};

  clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage4_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_sum     <= '0;
      stage5_index <= '0;
      stage5_tag   <= '0;
    end else begin
      if (stage4_tag[3]) begin
        wave_sum <= power;
      end else if (total[32]) begin
        wave_sum <= 32'hFFFF_FFFF;
      end else begin
        wave_sum <= total[31:0];
      end
      stage5_index <= stage4_index;
      stage5_tag   <= stage4_tag[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
      complete  <= 1'b0;
    end else begin
      saturated <= stage4_valid && !clear && !stage4_tag[3] && total[32];
      complete  <= stage5_valid && !clear && stage5_tag[2] && (stage5_index == LAST_LAG);
    end
  end

  // MEMORY PORT
  // The first interval of a waveform writes without reading.
  assign memory_read       = stage2_valid && !stage2_tag[3];
  assign memory_write      = stage5_valid;
  assign memory_enable     = memory_read || memory_write;
  assign memory_address    = stage5_valid ? {stage5_tag[1:0], stage5_index} : {stage2_tag[1:0], stage2_index};
  assign memory_write_data = wave_sum;

endmodule
