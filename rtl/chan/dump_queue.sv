// Four-entry queue of lag sums in front of the coherent memory.
module dump_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        push,
  input  logic [5:0]  push_index,
  input  logic [13:0] push_i,
  input  logic [13:0] push_q,

  input  logic        pop,
  output logic        head_valid,
  output logic [5:0]  head_index,
  output logic [13:0] head_i,
  output logic [13:0] head_q,
  output logic        lag0_queued
);

  localparam int DEPTH = 4;

  logic [33:0]            entry [DEPTH];  // {index, i, q}, head in entry 0
  logic [DEPTH-1:0]       entry_clk;
  logic [2:0]             count;
  logic [2:0]             slot;
  logic                   overflow;
  logic                   underflow;

  // The head sits in a fixed register, so the multiplier sees no read
  // multiplexer.
  assign head_valid = (count != 3'd0);
  assign head_index = entry[0][33:28];
  assign head_i     = entry[0][27:14];
  assign head_q     = entry[0][13:0];

  assign slot = count - {2'd0, pop};

  // ENTRIES
  // Each entry has its own clock gate, open exactly when the entry loads.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        take_push;
    logic        take_behind;
    logic [33:0] behind;

    if (k < DEPTH - 1) begin : g_shift
      assign behind = entry[k + 1];
    end else begin : g_tail
      assign behind = entry[k];
    end

    assign take_push   = push && slot == 3'(k);
    assign take_behind = pop && k < DEPTH - 1;

    clock_gate u_entry_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (take_push || take_behind),
      .test_enable (scan_en),
      .gclk        (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        entry[k] <= '0;
      end else if (take_push) begin
        entry[k] <= {push_index, push_i, push_q};
      end else if (take_behind) begin
        entry[k] <= behind;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  always_comb begin
    lag0_queued = 1'b0;
    for (int k = 0; k < DEPTH; k++) begin
      if (3'(k) < count && entry[k][33:28] == 6'd0) begin
        lag0_queued = 1'b1;
      end
    end
  end

  // CHECKS
  // An unknown value passes, so that the checks stay quiet before the first
  // reset edge in a four-state simulation.
  assign overflow  = push && !pop && !clear && (count == 3'(DEPTH));
  assign underflow = pop && (count == 3'd0);

  assert property (@(posedge clk) disable iff (!rst_n) overflow !== 1'b1);
  assert property (@(posedge clk) disable iff (!rst_n) underflow !== 1'b1);

endmodule
