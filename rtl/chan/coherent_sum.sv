// Estimate multiply and read-modify-write of the coherent sums.
module coherent_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // queue head
  input  logic        head_valid,
  input  logic [5:0]  head_index,
  input  logic [13:0] head_i,
  input  logic [13:0] head_q,
  output logic        pop,

  // estimate
  input  logic        lag0_arrival,
  input  logic        est_valid,
  input  logic [15:0] est_value,
  output logic        est_held,

  // settings
  input  logic [9:0]  coh_len,
  input  logic [3:0]  coh_shift,

  // sweep bookkeeping
  output logic        sweep_start,
  output logic        sweep_last,
  input  logic [4:0]  wave_tag,           // waveform tag of the popped lag

  // coherent memory
  output logic        memory_enable,
  output logic        memory_write,
  output logic        memory_read,
  output logic [5:0]  memory_address,
  output logic [63:0] memory_write_data,
  input  logic [63:0] memory_read_data,

  // new sums
  output logic        sum_valid,
  output logic [5:0]  sum_index,
  output logic [15:0] sum_i_upper,
  output logic [15:0] sum_q_upper,
  output logic [4:0]  sum_tag
);

  logic               sweep_clk;
  logic               multiply_clk;
  logic               head_clk;
  logic               product_clk;
  logic               read_clk;
  logic               total_clk;
  logic               sum_clk;
  logic               read_due;

  logic               head_lag0;
  logic               estimate_ready;
  logic               slot_free;
  logic               take_direct;
  logic               take_held;

  logic [15:0]        est_hold;
  logic [15:0]        sweep_estimate;
  logic               sweep_first_held;
  logic [9:0]         coh_index;
  logic               sweep_first;

  logic [15:0]        estimate;
  logic               first;

  logic signed [13:0] factor;
  logic [15:0]        factor_estimate;
  logic signed [21:0] partial_high;
  logic signed [22:0] partial_low;
  logic signed [29:0] product;
  logic signed [29:0] shifted;

  logic               stage1_valid;
  logic [5:0]         stage1_index;
  logic               stage1_first;
  logic [4:0]         stage1_tag;
  logic [13:0]        hold_q;
  logic [15:0]        hold_estimate;

  logic               stage2_valid;
  logic [5:0]         stage2_index;
  logic               stage2_first;
  logic [4:0]         stage2_tag;
  logic signed [29:0] product_i;

  logic               stage3_valid;
  logic [5:0]         stage3_index;
  logic               stage3_first;
  logic [4:0]         stage3_tag;
  logic signed [29:0] product_q;
  logic [63:0]        coherent_read;      // {C_Q, C_I}

  logic signed [32:0] total_i;
  logic signed [32:0] total_q;
  logic [31:0]        next_i;
  logic [31:0]        next_q;

  logic               stage4_valid;
  logic [5:0]         stage4_index;
  logic [4:0]         stage4_tag;
  logic [31:0]        sum_i;
  logic [31:0]        sum_q;

  // POP
  // A lag is taken at most every other cycle, because the multiplier serves
  // I and Q in turn, and never three cycles after the one before it, whose
  // write would meet this read on the single memory port.
  assign head_lag0      = (head_index == 6'd0);
  assign estimate_ready = !head_lag0 || est_held || est_valid;
  assign slot_free      = !stage1_valid && !stage3_valid;
  assign pop            = head_valid && slot_free && estimate_ready && !clear;
  assign sweep_start    = pop && head_lag0;
  assign take_held      = sweep_start && est_held;
  assign take_direct    = sweep_start && !est_held;

  // ESTIMATE
  // A new lag 0 discards any estimate still held, which can only belong to a
  // sweep that never reached the dump.
  clock_gate u_sweep_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (est_valid || lag0_arrival || sweep_start || clear),
    .test_enable (scan_en),
    .gclk        (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_hold <= '0;
      est_held <= 1'b0;
    end else begin
      if (est_valid) begin
        est_hold <= est_value;
      end
      if (clear) begin
        est_held <= 1'b0;
      end else if (est_valid && !take_direct) begin
        est_held <= 1'b1;
      end else if (lag0_arrival || take_held) begin
        est_held <= 1'b0;
      end
    end
  end

  always_comb begin
    if (!head_lag0) begin
      estimate = sweep_estimate;
    end else if (est_held) begin
      estimate = est_hold;
    end else begin
      estimate = est_value;
    end
  end

  // SWEEP COUNT
  assign sweep_first = (coh_index == 10'd0);
  assign sweep_last  = (coh_index >= coh_len);
  assign first       = head_lag0 ? sweep_first : sweep_first_held;

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_index        <= '0;
      sweep_estimate   <= '0;
      sweep_first_held <= 1'b0;
    end else if (clear) begin
      coh_index        <= '0;
      sweep_first_held <= 1'b0;
    end else if (sweep_start) begin
      coh_index        <= sweep_last ? 10'd0 : coh_index + 10'd1;
      sweep_estimate   <= estimate;
      sweep_first_held <= sweep_first;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (clear) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= pop;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // MULTIPLY
  // I is multiplied in the pop cycle and Q in the next. Each 14x16 product is
  // split at bit 8 of the estimate, and joined and shifted one cycle later.
  // The Q operands stay on the multipliers until a lag waits at the head, so
  // they take no new operands that no stage captures.
  assign factor          = (stage1_valid || !head_valid) ? hold_q : head_i;
  assign factor_estimate = (stage1_valid || !head_valid) ? hold_estimate : estimate;
  assign product         = {partial_high, 8'd0} + {{7{partial_low[22]}}, partial_low};
  assign shifted         = product >>> coh_shift;

  // Each stage of the pipeline has its own clock gate, open in the cycles
  // in which its valid data arrives. Outside them the stages hold stale
  // values, which nothing reads.
  clock_gate u_multiply_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pop || stage1_valid),
    .test_enable (scan_en),
    .gclk        (multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low  <= '0;
    end else begin
      partial_high <= factor * $signed(factor_estimate[15:8]);
      partial_low  <= factor * $signed({1'b0, factor_estimate[7:0]});
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q        <= '0;
      hold_estimate <= '0;
      stage1_index  <= '0;
      stage1_first  <= 1'b0;
      stage1_tag    <= '0;
    end else begin
      hold_q        <= head_q;
      hold_estimate <= estimate;
      stage1_index  <= head_index;
      stage1_first  <= first;
      stage1_tag    <= wave_tag;
    end
  end

  clock_gate u_product_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i    <= '0;
      stage2_index <= '0;
      stage2_first <= 1'b0;
      stage2_tag   <= '0;
    end else begin
      product_i    <= shifted;
      stage2_index <= stage1_index;
      stage2_first <= stage1_first;
      stage2_tag   <= stage1_tag;
    end
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (total_clk)
  );

  always_ff @(posedge total_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q    <= '0;
      stage3_index <= '0;
      stage3_first <= 1'b0;
      stage3_tag   <= '0;
    end else begin
      product_q    <= shifted;
      stage3_index <= stage2_index;
      stage3_first <= stage2_first;
      stage3_tag   <= stage2_tag;
    end
  end

  // The first W chip of an interval neither reads the memory nor takes its
  // read data.
  clock_gate u_read_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      ((stage2_valid && !stage2_first) ),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      coherent_read <= '0;
    end else begin
      coherent_read <= memory_read_data;
    end
  end

  // ADD AND SATURATE
  assign total_i = {coherent_read[31], coherent_read[31:0]} + {{3{product_i[29]}}, product_i};
  assign total_q = {coherent_read[63], coherent_read[63:32]} + {{3{product_q[29]}}, product_q};

  always_comb begin
    if (stage3_first) begin
      next_i = {{2{product_i[29]}}, product_i};
    end else if (total_i[32] != total_i[31]) begin
      next_i = total_i[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      next_i = total_i[31:0];
    end
  end

  always_comb begin
    if (stage3_first) begin
      next_q = {{2{product_q[29]}}, product_q};
    end else if (total_q[32] != total_q[31]) begin
      next_q = total_q[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end else begin
      next_q = total_q[31:0];
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (stage3_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i        <= '0;
      sum_q        <= '0;
      stage4_index <= '0;
      stage4_tag   <= '0;
    end else begin
      sum_i        <= next_i;
      sum_q        <= next_q;
      stage4_index <= stage3_index;
      stage4_tag   <= stage3_tag;
    end
  end

  // MEMORY PORT
  // The read goes out one cycle after the pop, so that both products are
  // ready when the read data has been registered.
  assign read_due          = stage1_valid && !stage1_first;
  assign memory_read       = read_due;
  assign memory_write      = stage4_valid;
  assign memory_enable     = read_due || stage4_valid;
  assign memory_address    = stage4_valid ? stage4_index : stage1_index;
  assign memory_write_data = {sum_q, sum_i};

  assign sum_valid   = stage4_valid;
  assign sum_index   = stage4_index;
  assign sum_i_upper = sum_i[31:16];
  assign sum_q_upper = sum_q[31:16];
  assign sum_tag     = stage4_tag;

endmodule
