// P-code generator with short-cycled X1 and X2 registers and a W-chip count.
module pcode_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,
  input  logic        step,
  input  logic        take,           // code sample taken, boundary flag consumed
  input  logic [11:0] start_x1a,
  input  logic [11:0] start_x1b,
  input  logic [11:0] start_x2a,
  input  logic [11:0] start_x2b,
  input  logic [5:0]  prn,
  output logic        chip,
  output logic        boundary,
  output logic [10:0] w_count
);

  // Feedback stages of each polynomial, stage i in bit i-1
  localparam logic [11:0] X1A_TAPS = 12'hCA0;
  localparam logic [11:0] X1B_TAPS = 12'hF93;
  localparam logic [11:0] X2A_TAPS = 12'hFDD;
  localparam logic [11:0] X2B_TAPS = 12'h98E;

  localparam logic [11:0] A_LAST = 12'd4091;
  localparam logic [11:0] B_LAST = 12'd4092;
  localparam logic [4:0]  CHIP_LAST = 5'd19;

  logic [11:0] x1a;
  logic [11:0] x1b;
  logic [11:0] x2a;
  logic [11:0] x2b;
  logic [11:0] count_a;             // steps of X1A and X2A since their start state
  logic [11:0] count_b;             // steps of X1B and X2B since their start state
  logic [36:0] history;             // X2 outputs, newest in bit 0
  logic [4:0]  chip_in_w;
  logic [63:0] history_padded;
  logic [5:0]  history_index;
  logic        w_wrap;
  logic        step_clk;

  // CHIP OUTPUT
  // PRN 0 and PRN above 37 index the zero padding, so their X2 term is 0.
  assign history_padded = {27'd0, history};
  assign history_index  = prn - 6'd1;
  assign chip           = x1a[11] ^ x1b[11] ^ history_padded[history_index];
  assign w_wrap         = step && (chip_in_w == CHIP_LAST);

  // SHIFT REGISTERS
  // Every register but the boundary flag changes only on a restart or a code step.
  clock_gate u_step_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (restart || step),
    .test_enable (scan_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1a     <= '0;
      x2a     <= '0;
      count_a <= '0;
    end else if (restart) begin
      x1a     <= start_x1a;
      x2a     <= start_x2a;
      count_a <= '0;
    end else if (step) begin
      if (count_a == A_LAST) begin
        x1a     <= start_x1a;
        x2a     <= start_x2a;
        count_a <= '0;
      end else begin
        x1a     <= {x1a[10:0], ^(x1a & X1A_TAPS)};
        x2a     <= {x2a[10:0], ^(x2a & X2A_TAPS)};
        count_a <= count_a + 12'd1;
      end
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      x1b     <= '0;
      x2b     <= '0;
      count_b <= '0;
    end else if (restart) begin
      x1b     <= start_x1b;
      x2b     <= start_x2b;
      count_b <= '0;
    end else if (step) begin
      if (count_b == B_LAST) begin
        x1b     <= start_x1b;
        x2b     <= start_x2b;
        count_b <= '0;
      end else begin
        x1b     <= {x1b[10:0], ^(x1b & X1B_TAPS)};
        x2b     <= {x2b[10:0], ^(x2b & X2B_TAPS)};
        count_b <= count_b + 12'd1;
      end
    end
  end

  // X2 HISTORY
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (restart) begin
      history <= '1;
    end else if (step) begin
      history <= {history[35:0], x2a[11] ^ x2b[11]};
    end
  end

  // W CHIPS
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_in_w <= '0;
      w_count   <= '0;
    end else if (restart) begin
      chip_in_w <= '0;
      w_count   <= '0;
    end else if (w_wrap) begin
      chip_in_w <= '0;
      w_count   <= w_count + 11'd1;
    end else if (step) begin
      chip_in_w <= chip_in_w + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= 1'b0;
    end else if (restart || w_wrap) begin
      boundary <= 1'b1;
    end else if (take) begin
      boundary <= 1'b0;
    end
  end

endmodule
