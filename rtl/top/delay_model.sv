// Delay model that interpolates each channel's delay and writes it to the channel.
module delay_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch,        // one-cycle strobe

  // processor registers
  input  logic        write,
  input  logic [3:0]  address,      // [3:2] channel, [1:0] register
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // write of DELAY on the configuration bus
  output logic        cfg_write,
  output logic [1:0]  cfg_channel,
  output logic [31:0] cfg_data
);

  localparam logic [1:0] REG_DELAY_NEXT = 2'd0;
  localparam logic [1:0] REG_RATE_NEXT  = 2'd1;
  localparam logic [1:0] REG_COMMIT     = 2'd2;

  logic [6:0]        cycle;         // position in the 128-cycle period
  logic [3:0]        next_clock;
  logic [3:0]        model_clock;
  logic [3:0][31:0]  delay_next;
  logic [3:0][31:0]  rate_next;
  logic [3:0]        commit;
  logic [3:0][39:0]  delay;         // unsigned Q18.22 samples
  logic [3:0][31:0]  rate;          // 2^-22 samples per update

  logic [1:0]        channel;
  logic [1:0]        next_channel;
  logic              operand_clock;
  logic [39:0]       operand_delay; // next channel's delay as its update finds it
  logic [31:0]       operand_rate;
  logic [3:0][31:0]  delay_now;     // Q18.14 samples
  logic              update;
  logic [20:0]       sum_low;
  logic [21:0]       sum_high;
  logic [21:0]       sum_high_carry;
  logic [41:0]       sum;
  logic [39:0]       saturated;

  // PERIOD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 7'd1;
    end
  end

  // Channel k is updated at cycle 32k and sent at cycle 32k + 1, which lets one adder
  // serve all four
  assign channel = cycle[6:5];
  assign update  = (cycle[4:0] == 5'd0);

  // OPERANDS
  // The next channel's delay and rate are taken in the cycle before its update,
  // which keeps the channel select out of the adder's path. An epoch commit in
  // that cycle is passed on, so the update sees what the channel's own
  // registers hold by then.
  assign next_channel = channel + 2'd1;

  clock_gate u_operand_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (cycle[4:0] == 5'd31),
    .test_enable (scan_en),
    .gclk        (operand_clock)
  );

  always_ff @(posedge operand_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_delay <= '0;
      operand_rate  <= '0;
    end else if (epoch && commit[next_channel]) begin
      operand_delay <= {delay_next[next_channel], 8'd0};
      operand_rate  <= rate_next[next_channel];
    end else begin
      operand_delay <= delay[next_channel];
      operand_rate  <= rate[next_channel];
    end
  end

  // INTERPOLATION
  // The upper half is added both ways while the lower half's carry settles,
  // which halves the adder's depth.
  assign sum_low        = {1'b0, operand_delay[19:0]} + {1'b0, operand_rate[19:0]};
  assign sum_high       = {2'b00, operand_delay[39:20]} + {{10{operand_rate[31]}}, operand_rate[31:20]};
  assign sum_high_carry = {2'b00, operand_delay[39:20]} + {{10{operand_rate[31]}}, operand_rate[31:20]} + 22'd1;
  assign sum            = {sum_low[20] ? sum_high_carry : sum_high, sum_low[19:0]};

  always_comb begin
    if (sum[41]) begin
      saturated = '0;
    end else if (sum[40]) begin
      saturated = '1;
    end else begin
      saturated = sum[39:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_channel
    // NEXT EPOCH
    clock_gate u_next_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (write && address[3:2] == k && !address[1]),
      .test_enable (scan_en),
      .gclk        (next_clock[k])
    );

    always_ff @(posedge next_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        delay_next[k] <= '0;
        rate_next[k]  <= '0;
      end else begin
        if (address[1:0] == REG_DELAY_NEXT) begin
          delay_next[k] <= wdata;
        end
        if (address[1:0] == REG_RATE_NEXT) begin
          rate_next[k] <= wdata;
        end
      end
    end

    // A commit written in the epoch's own cycle stays set for the next epoch
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        commit[k] <= 1'b0;
      end else if (write && address == {2'(k), REG_COMMIT}) begin
        commit[k] <= wdata[0];
      end else if (epoch) begin
        commit[k] <= 1'b0;
      end
    end

    // MODEL STATE
    clock_gate u_model_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      ((epoch && commit[k]) || (update && channel == k)),
      .test_enable (scan_en),
      .gclk        (model_clock[k])
    );

    always_ff @(posedge model_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        delay[k] <= '0;
        rate[k]  <= '0;
      end else if (epoch && commit[k]) begin
        delay[k] <= {delay_next[k], 8'd0};
        rate[k]  <= rate_next[k];
      end else begin
        delay[k] <= saturated;
      end
    end

    assign delay_now[k] = delay[k][39:8];
  end

  // CONFIGURATION WRITE
  assign cfg_write   = (cycle[4:0] == 5'd1);
  assign cfg_channel = channel;
  assign cfg_data    = delay_now[channel];

  // READ BACK
  always_comb begin
    case (address[1:0])
      REG_DELAY_NEXT: rdata = delay_next[address[3:2]];
      REG_RATE_NEXT:  rdata = rate_next[address[3:2]];
      REG_COMMIT:     rdata = {31'd0, commit[address[3:2]]};
      default:        rdata = delay_now[address[3:2]];
    endcase
  end

endmodule
