// Aligner of the zenith and nadir links and broadcaster of sample pairs to the channels.
module sample_pairer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        resync,
  input  logic        lost_clear,

  // zenith FIFO
  input  logic        dir_ready,
  input  logic [4:0]  dir_arrived,
  input  logic [4:0]  dir_occupancy,
  input  logic [7:0]  dir_data,
  output logic        dir_read,
  output logic        dir_flush,

  // nadir FIFO
  input  logic        ref_ready,
  input  logic [4:0]  ref_arrived,
  input  logic [4:0]  ref_occupancy,
  input  logic [7:0]  ref_data,
  output logic        ref_read,
  output logic        ref_flush,

  // sample broadcast
  output logic        smp_valid,
  output logic        smp_slip,
  output logic [3:0]  smp_dir_i,
  output logic [3:0]  smp_dir_q,
  output logic [3:0]  smp_ref_i,
  output logic [3:0]  smp_ref_q,

  // status
  output logic        aligned,
  output logic        slip_event,
  output logic        timeout_event,
  output logic        overflow_event,
  output logic        drift_event,
  output logic [31:0] lost_count,
  output logic [10:0] offset,
  output logic [27:0] window_sum
);

  localparam logic [15:0] REF_TARGET = 16'd1024;
  localparam logic [4:0]  OVERFLOW_LEVEL = 5'd12;
  localparam logic [6:0]  IDLE_LIMIT = 7'd64;
  localparam logic signed [27:0] GUARD = 28'sd1088;   // half a sample plus 1/32

  typedef enum logic [1:0] {
    FLUSH = 2'd0,
    ALIGN = 2'd1,
    PAIR  = 2'd2
  } state_t;

  state_t             state;
  logic [15:0]        dir_count;      // entries written since the flush
  logic [15:0]        ref_count;
  logic [15:0]        dir_reads;      // entries read since the flush
  logic [15:0]        ref_reads;
  logic [6:0]         dir_idle;       // cycles without a write
  logic [6:0]         ref_idle;
  logic               slip_pending;

  logic               window_active;
  logic [10:0]        window_cycle;
  logic signed [27:0] window_running;
  logic               window_done;
  logic               offset_valid;
  logic [10:0]        dir_target;

  logic               dir_timeout;
  logic               ref_timeout;
  logic signed [15:0] difference;
  logic               window_start;
  logic               window_step;
  logic               window_last;
  logic signed [27:0] running_next;
  logic signed [16:0] rounded;
  logic signed [10:0] clamped;
  logic               beyond_limit;
  logic               offset_beyond;
  logic signed [27:0] deviation;
  logic               drift;
  logic               computing;
  logic               overshoot;
  logic               at_target;
  logic               overflow;
  logic               flush_request;
  logic               dir_discard;
  logic               ref_discard;
  logic               pair;
  logic [5:0]         lost_step;
  logic [32:0]        lost_sum;
  logic               read_clock;
  logic               sum_clock;
  logic               offset_clock;
  logic               lost_clock;
  logic               sample_clock;

  assign aligned   = (state == PAIR);
  assign dir_flush = (state == FLUSH);
  assign ref_flush = (state == FLUSH);

  // LINK TIMEOUT
  assign dir_timeout = start && (dir_arrived == '0) && (dir_idle == IDLE_LIMIT - 7'd1);
  assign ref_timeout = start && (ref_arrived == '0) && (ref_idle == IDLE_LIMIT - 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_idle <= '0;
    end else if (!start || dir_arrived != '0) begin
      dir_idle <= '0;
    end else if (dir_idle != IDLE_LIMIT) begin
      dir_idle <= dir_idle + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_idle <= '0;
    end else if (!start || ref_arrived != '0) begin
      ref_idle <= '0;
    end else if (ref_idle != IDLE_LIMIT) begin
      ref_idle <= ref_idle + 7'd1;
    end
  end

  // WRITE AND READ COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_count <= '0;
      ref_count <= '0;
    end else if (state == FLUSH) begin
      dir_count <= {11'd0, dir_arrived};
      ref_count <= {11'd0, ref_arrived};
    end else begin
      dir_count <= dir_count + {11'd0, dir_arrived};
      ref_count <= ref_count + {11'd0, ref_arrived};
    end
  end

  // In Pair the only reads are those of a pair
  clock_gate u_read_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      ((state != PAIR) || pair),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock or negedge rst_n) begin
    if (!rst_n) begin
      dir_reads <= '0;
      ref_reads <= '0;
    end else if (state == FLUSH) begin
      dir_reads <= '0;
      ref_reads <= '0;
    end else begin
      dir_reads <= dir_reads + {15'd0, dir_read};
      ref_reads <= ref_reads + {15'd0, ref_read};
    end
  end

  // WINDOW SUM
  assign difference   = signed'(dir_count - ref_count);
  assign window_start = (state == ALIGN) && !window_active && !offset_valid
                        && (dir_count != '0) && (ref_count != '0);
  assign window_step  = window_active || window_start;
  assign window_last  = window_step && (window_cycle == 11'd2047);
  assign running_next = window_running + 28'(difference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_active  <= 1'b0;
      window_cycle   <= '0;
      window_running <= '0;
    end else if (state == FLUSH) begin
      window_active  <= 1'b0;
      window_cycle   <= '0;
      window_running <= '0;
    end else if (window_step) begin
      window_active <= 1'b1;
      window_cycle  <= window_cycle + 11'd1;
      if (window_last) begin
        window_running <= '0;
      end else begin
        window_running <= running_next;
      end
    end
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (window_last && (state != FLUSH)),
    .test_enable (scan_en),
    .gclk        (sum_clock)
  );

  always_ff @(posedge sum_clock or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= '0;
    end else begin
      window_sum <= running_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
    end else begin
      window_done <= window_last && (state != FLUSH);
    end
  end

  // OFFSET
  assign rounded = 17'((signed'(window_sum) + 28'sd1024) >>> 11);

  assign beyond_limit = (rounded > 17'sd512) || (rounded < -17'sd512);

  always_comb begin
    if (rounded > 17'sd512) begin
      clamped = 11'sd512;
    end else if (rounded < -17'sd512) begin
      clamped = -11'sd512;
    end else begin
      clamped = 11'(rounded);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else if (state == FLUSH) begin
      offset_valid <= 1'b0;
    end else if (window_done && !offset_valid) begin
      offset_valid <= 1'b1;
    end
  end

  clock_gate u_offset_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (window_done && !offset_valid && (state != FLUSH)),
    .test_enable (scan_en),
    .gclk        (offset_clock)
  );

  always_ff @(posedge offset_clock or negedge rst_n) begin
    if (!rst_n) begin
      offset     <= '0;
      dir_target <= '0;
    end else begin
      offset     <= clamped;
      dir_target <= 11'(REF_TARGET) + clamped;
    end
  end

  // DRIFT
  assign deviation = signed'(window_sum) - (28'(signed'(offset)) <<< 11);
  assign drift     = window_done && offset_valid && (deviation > GUARD || deviation < -GUARD);

  // ALIGNMENT
  // Reads pause in the cycle that takes the offset, which limits the overshoot test to
  // the entries discarded by the end of the window
  assign computing = window_done && !offset_valid;
  assign overshoot = (state == ALIGN) && offset_valid
                     && (ref_reads > REF_TARGET || dir_reads > {5'd0, dir_target});
  assign offset_beyond = (state == ALIGN) && computing && beyond_limit;
  assign at_target = offset_valid && (ref_reads == REF_TARGET) && (dir_reads == {5'd0, dir_target});

  assign dir_discard = (state == ALIGN) && (dir_occupancy != '0) && !computing
                       && (!offset_valid || dir_reads < {5'd0, dir_target});
  assign ref_discard = (state == ALIGN) && (ref_occupancy != '0) && !computing
                       && (!offset_valid || ref_reads < REF_TARGET);
  assign pair        = (state == PAIR) && (dir_occupancy != '0) && (ref_occupancy != '0) && !smp_valid;

  assign dir_read = dir_discard || pair;
  assign ref_read = ref_discard || pair;

  // FLUSH REQUESTS
  // An offset beyond the limit flushes in the cycle that takes it, because the
  // limited offset would pair samples that arrived apart
  assign overflow      = (dir_occupancy >= OVERFLOW_LEVEL) || (ref_occupancy >= OVERFLOW_LEVEL);
  assign flush_request = resync || !dir_ready || !ref_ready || dir_timeout || ref_timeout
                         || overflow || drift || overshoot || offset_beyond;

  assign slip_event     = (state == PAIR) && flush_request;
  assign timeout_event  = dir_timeout || ref_timeout || overshoot || offset_beyond;
  assign overflow_event = (state != FLUSH) && overflow;
  assign drift_event    = (state != FLUSH) && drift;

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FLUSH;
    end else begin
      case (state)
        FLUSH: begin
          if (dir_ready && ref_ready) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (flush_request) begin
            state <= FLUSH;
          end else if (at_target) begin
            state <= PAIR;
          end
        end
        default: begin
          if (flush_request) begin
            state <= FLUSH;
          end
        end
      endcase
    end
  end

  // LOST ENTRIES
  always_comb begin
    if (state == FLUSH) begin
      lost_step = {1'b0, dir_occupancy} + {1'b0, ref_occupancy};
    end else begin
      lost_step = {5'd0, dir_discard} + {5'd0, ref_discard};
    end
  end

  assign lost_sum = {1'b0, lost_count} + {27'd0, lost_step};

  // In Pair nothing is discarded, so the count holds unless it is cleared
  clock_gate u_lost_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      ((state != PAIR) || lost_clear),
    .test_enable (scan_en),
    .gclk        (lost_clock)
  );

  always_ff @(posedge lost_clock or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
    end else if (lost_clear) begin
      lost_count <= '0;
    end else if (lost_sum[32]) begin
      lost_count <= '1;
    end else begin
      lost_count <= lost_sum[31:0];
    end
  end

  // BROADCAST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
    end else if (slip_event) begin
      slip_pending <= 1'b1;
    end else if (pair) begin
      slip_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      smp_slip  <= 1'b0;
    end else begin
      smp_valid <= pair;
      smp_slip  <= pair && slip_pending;
    end
  end

  clock_gate u_sample_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (pair),
    .test_enable (scan_en),
    .gclk        (sample_clock)
  );

  always_ff @(posedge sample_clock or negedge rst_n) begin
    if (!rst_n) begin
      smp_dir_i <= '0;
      smp_dir_q <= '0;
      smp_ref_i <= '0;
      smp_ref_q <= '0;
    end else begin
      smp_dir_i <= dir_data[7:4];
      smp_dir_q <= dir_data[3:0];
      smp_ref_i <= ref_data[7:4];
      smp_ref_q <= ref_data[3:0];
    end
  end

endmodule
