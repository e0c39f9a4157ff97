// Leading-edge delay-lock loop that reads each complete waveform through port B.
module edge_loop #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        start,
  input  logic [1:0]  buffer,
  output logic        busy,
  output logic        done,

  // settings
  input  logic [7:0]  dll_frac,
  input  logic [7:0]  dll_target,
  input  logic [15:0] dll_kp,
  input  logic [15:0] dll_ki,

  // waveform memory, port B
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,          // registered, two cycles after the read

  output logic [31:0] dll_corr,
  output logic [31:0] dll_vel,
  output logic [7:0]  dll_edge
);

  localparam logic [6:0] LAG_COUNT = 7'(LAGS);
  localparam logic [5:0] LAST_LAG  = 6'(LAGS - 1);

  typedef enum logic [2:0] {
    IDLE,
    PEAK,
    LIMIT,
    SEARCH,
    GAIN,
    VELOCITY,
    CORRECTION
  } state_t;

  logic               loop_clk;
  state_t             state;
  logic [1:0]         loop_buffer;
  logic [6:0]         issue_index;
  logic               read1_valid;
  logic [5:0]         read1_index;
  logic               read2_valid;
  logic [5:0]         read2_index;

  logic [31:0]        peak;
  logic [39:0]        threshold;
  logic               above;
  logic [5:0]         edge_index;
  logic [9:0]         multiplier;         // frac, then the error, most significant bit first
  logic [3:0]         step;
  logic               sign_step;
  logic signed [25:0] gain_p;
  logic signed [25:0] gain_i;
  logic signed [25:0] base_p;
  logic signed [25:0] base_i;
  logic signed [25:0] product_p;
  logic signed [25:0] product_i;
  logic signed [33:0] velocity_sum;
  logic signed [33:0] correction_sum;

  // CLOCK GATE
  clock_gate u_loop_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (busy || start || clear || read1_valid || read2_valid),
    .test_enable (scan_en),
    .gclk        (loop_clk)
  );

  // READS
  assign read_enable  = (state == PEAK || state == SEARCH) && (issue_index < LAG_COUNT);
  assign read_address = {loop_buffer, issue_index[5:0]};

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_index <= '0;
      read2_valid <= 1'b0;
      read2_index <= '0;
    end else begin
      read1_valid <= read_enable && !clear;
      read2_valid <= read1_valid && !clear;
      if (read_enable) begin
        read1_index <= issue_index[5:0];
      end
      if (read1_valid) begin
        read2_index <= read1_index;
      end
    end
  end

  // SEQUENCE
  assign above = ({read_data, 8'd0} > threshold);
  assign busy  = (state != IDLE);

  always_comb begin
    done = 1'b0;
    if (state == CORRECTION) begin
      done = 1'b1;
    end else if (state == SEARCH && read2_valid && !above && read2_index == LAST_LAG) begin
      done = 1'b1;
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      loop_buffer <= '0;
      issue_index <= '0;
      peak        <= '0;
      edge_index  <= '0;
      multiplier  <= '0;
      step        <= '0;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      if (read_enable) begin
        issue_index <= issue_index + 7'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state       <= PEAK;
            loop_buffer <= buffer;
            issue_index <= '0;
            peak        <= '0;
          end
        end

        PEAK: begin
          if (read2_valid) begin
            if (read_data > peak) begin
              peak <= read_data;
            end
            if (read2_index == LAST_LAG) begin
              state      <= LIMIT;
              multiplier <= {dll_frac, 2'b00};
              step       <= '0;
            end
          end
        end

        LIMIT: begin
          multiplier <= {multiplier[8:0], 1'b0};
          step       <= step + 4'd1;
          if (step == 4'd7) begin
            state       <= SEARCH;
            issue_index <= '0;
          end
        end

        // Reads still in flight after the edge is found are ignored, and they
        // have left the pipeline before the next waveform can start.
        SEARCH: begin
          if (read2_valid) begin
            if (above) begin
              edge_index <= read2_index;
              multiplier <= 10'({4'd0, read2_index} - {2'd0, dll_target});
              step       <= '0;
              state      <= GAIN;
            end else if (read2_index == LAST_LAG) begin
              state <= IDLE;
            end
          end
        end

        GAIN: begin
          multiplier <= {multiplier[8:0], 1'b0};
          step       <= step + 4'd1;
          if (step == 4'd9) begin
            state <= VELOCITY;
          end
        end

        VELOCITY: begin
          state <= CORRECTION;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // THRESHOLD
  // The peak times frac is built by shift and add over eight cycles.
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (state == PEAK) begin
      threshold <= '0;
    end else if (state == LIMIT) begin
      threshold <= {threshold[38:0], 1'b0} + (multiplier[9] ? {8'd0, peak} : 40'd0);
    end
  end

  // LOOP FILTER
  // The error times each gain is built over ten cycles, most significant bit
  // first, and the sign bit of the error counts negative.
  assign sign_step = (step == 4'd0);
  assign gain_p    = multiplier[9] ? 26'($signed(dll_kp)) : 26'sd0;
  assign gain_i    = multiplier[9] ? 26'($signed(dll_ki)) : 26'sd0;
  assign base_p    = sign_step ? 26'sd0 : product_p <<< 1;
  assign base_i    = sign_step ? 26'sd0 : product_i <<< 1;

  assign velocity_sum   = 34'($signed(dll_vel)) + 34'(product_i);
  assign correction_sum = 34'($signed(dll_corr)) + 34'(product_p) + 34'($signed(dll_vel));

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_p <= '0;
      product_i <= '0;
      dll_vel   <= '0;
      dll_corr  <= '0;
      dll_edge  <= '0;
    end else if (clear) begin
      dll_vel  <= '0;
      dll_corr <= '0;
    end else begin
      if (state == GAIN) begin
        product_p <= sign_step ? base_p - gain_p : base_p + gain_p;
        product_i <= sign_step ? base_i - gain_i : base_i + gain_i;
      end
      if (state == VELOCITY) begin
        dll_vel <= saturate(velocity_sum);
      end
      if (state == CORRECTION) begin
        dll_corr <= saturate(correction_sum);
        dll_edge <= {2'd0, edge_index};
      end
    end
  end

  function automatic logic [31:0] saturate(input logic signed [33:0] value);
    if (value > 34'sh0_7FFF_FFFF) begin
      return 32'h7FFF_FFFF;
    end else if (value < -34'sh0_8000_0000) begin
      return 32'h8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

endmodule
