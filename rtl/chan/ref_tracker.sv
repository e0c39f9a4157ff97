// Reflected code tracking against the delay target, with lock and sweep selection.
module ref_tracker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               enable,
  input  logic               sample_valid,    // pair taken this cycle
  input  logic               step_write,      // CODE_STEP changes after this cycle
  input  logic [31:0]        delay,           // Q18.14 samples
  input  logic signed [31:0] dll_corr,        // Q16.16 samples
  input  logic               gen_chip,        // reflected generator before this pair's steps
  input  logic               gen_boundary,
  input  logic [10:0]        gen_w_count,
  output logic               code_advance,
  output logic               code_take,
  output logic               strobe,          // code sample for the lag bank
  output logic               chip,
  output logic               boundary,
  output logic               written,         // boundary opens a written sweep
  output logic               read_valid,      // delay-line read for the W chip that ended
  output logic [10:0]        read_wchip,
  output logic               read_keep,
  output logic               locked,
  output logic               clamped,
  output logic [17:0]        offset
);

  localparam logic signed [19:0] TARGET_MIN = 20'sd8;
  localparam logic signed [19:0] TARGET_MAX = 20'sd163760;

  logic signed [19:0] target_next;
  logic signed [19:0] target_raw;
  logic [17:0]        target;
  logic               behind;
  logic               ahead;
  logic               second_advance;
  logic               doubling;
  logic [3:0]         double_wait;     // pairs until the next double is allowed
  logic               sample_boundary;
  logic               locked_after;
  logic [10:0]        sample_wchip;
  logic               lag0_seen;
  logic               pair_clk;
  logic               read_clk;

  // DELAY TARGET
  // Two stages keep the 36-bit add apart from the clamp, so the target follows
  // DELAY and DLL_CORR two cycles late.
  assign target_next = 20'(($signed({2'b00, delay, 2'b00}) + 36'(dll_corr) + 36'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_raw <= '0;
      target     <= 18'(TARGET_MIN);
      clamped    <= 1'b0;
    end else begin
      target_raw <= target_next;
      if (target_raw < TARGET_MIN) begin
        target  <= 18'(TARGET_MIN);
        clamped <= 1'b1;
      end else if (target_raw > TARGET_MAX) begin
        target  <= 18'(TARGET_MAX);
        clamped <= 1'b1;
      end else begin
        target  <= target_raw[17:0];
        clamped <= 1'b0;
      end
    end
  end

  // OFFSET SLEW
  // A hold takes no code step and keeps the flag. A double advances the NCO
  // twice, the second time in the cycle after the pair. Doubles are spaced by
  // 16 pairs so that a W chip never shrinks below the lag count, which would
  // dump two lags on one pair.
  // A pair in the cycle in which CODE_STEP loads does not double, because its
  // second advance would take the new step. The double waits for the next pair.
  assign behind       = offset < target;
  assign ahead        = offset > target;
  assign doubling     = sample_valid && ahead && double_wait == 4'd0 && !step_write;
  assign code_take    = sample_valid && !behind;
  assign code_advance = code_take || second_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_advance <= 1'b0;
    end else if (restart) begin
      second_advance <= 1'b0;
    end else begin
      second_advance <= doubling;
    end
  end

  // The offset, its double spacing and the code sample change only with a pair.
  clock_gate u_pair_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (restart || sample_valid),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset      <= '0;
      double_wait <= '0;
    end else if (restart) begin
      offset      <= '0;
      double_wait <= '0;
    end else begin
      if (doubling) begin
        double_wait <= 4'd15;
      end else if (sample_valid && double_wait != 4'd0) begin
        double_wait <= double_wait - 4'd1;
      end
      if (sample_valid && behind) begin
        offset <= offset + 18'd1;
      end else if (doubling) begin
        offset <= offset - 18'd1;
      end
    end
  end

  // LOCK AND SWEEP SELECTION
  // The lag-0 boundary of the locking pair counts as the first after lock, and
  // sweeps are written from the second one on.
  assign sample_boundary = gen_boundary && !behind;
  assign locked_after    = locked || (!behind && !ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      lag0_seen <= 1'b0;
    end else if (restart || !enable) begin
      locked    <= 1'b0;
      lag0_seen <= 1'b0;
    end else if (sample_valid) begin
      locked    <= locked_after;
      lag0_seen <= lag0_seen || (sample_boundary && locked_after);
    end
  end

  // CODE SAMPLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else if (restart) begin
      strobe <= 1'b0;
    end else begin
      strobe <= sample_valid;
    end
  end

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip         <= 1'b0;
      boundary     <= 1'b0;
      written      <= 1'b0;
      sample_wchip <= '0;
    end else if (restart) begin
      boundary <= 1'b0;
      written  <= 1'b0;
    end else if (sample_valid) begin
      chip         <= gen_chip;
      boundary     <= sample_boundary;
      written      <= sample_boundary && locked_after && lag0_seen;
      sample_wchip <= gen_w_count - 11'd1;
    end
  end

  // ESTIMATE READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (restart) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= strobe && boundary;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (strobe && boundary),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wchip <= '0;
      read_keep  <= 1'b0;
    end else if (strobe && boundary) begin
      read_wchip <= sample_wchip;
      read_keep  <= written;
    end
  end

endmodule
