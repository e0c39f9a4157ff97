// Channel front of the dump proofs, with the input rules that they assume.
module channel_inputs (
  input  logic clk,
  input  logic rst_n,
  input  logic smp_valid,
  input  logic ctrl_write,       // write of CTRL
  input  logic ctrl_enable,      // its enable bit
  output logic enable,
  output logic restart,
  output logic accept,
  output logic accepted          // accept of the cycle before
);

  logic started = 1'b0;
  logic pair_valid;
  logic ctrl_write_q;
  logic enable_changed;

  clock_toggle u_toggle (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // PORT REGISTER AND CTRL
  // Enable and restart are built as in the channel registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid     <= 1'b0;
      accepted       <= 1'b0;
      ctrl_write_q   <= 1'b0;
      enable_changed <= 1'b0;
      enable         <= 1'b0;
      restart        <= 1'b0;
    end else begin
      pair_valid     <= smp_valid;
      accepted       <= accept;
      ctrl_write_q   <= ctrl_write;
      enable_changed <= ctrl_write && ctrl_enable != enable;
      restart        <= ctrl_write && ctrl_enable && !enable;
      if (ctrl_write) begin
        enable <= ctrl_enable;
      end
    end
  end

  assign accept = pair_valid && enable && !restart;

  // INPUT RULES
  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end

    // Specification, Sample broadcast
    pair_spacing: assume (!(smp_valid && pair_valid));

    // Interface, Register port: an access to a channel register takes about
    // 40 core cycles, so two writes of CTRL are never in adjacent cycles.
    ctrl_spacing: assume (!(ctrl_write && ctrl_write_q));
  end

`ifdef STEADY_PAIRS
  // Bad-input runs only: a pair every second cycle and no reset or disable
  // after the start, which shortens their search for a failure.
  always_comb begin
    if (started) begin
      steady_reset: assume (rst_n);
    end
    steady_pairs: assume (smp_valid != pair_valid);
    steady_enable: assume (ctrl_enable);
  end
`endif

  // Steps of one cycle that make the rules above inductive
  always_comb begin
    if (rst_n) begin
      accept_alone: assert (!(accepted && pair_valid));
      change_alone: assert (!enable_changed || ctrl_write_q);
      start_clear: assert (!(restart && accepted));
    end
  end

endmodule

// W chips of the reflected code samples, counted in pairs within one run.
module w_chip_rule (
  input logic clk,
  input logic rst_n,
  input logic restart,
  input logic sample_valid,
  input logic sample_boundary
);

  logic [68:0] recent;   // boundaries of the last 69 pairs, newest in bit 0

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
    end else if (restart) begin
      recent <= '0;
    end else if (sample_valid) begin
      recent <= {recent[67:0], sample_boundary};
    end
  end

  // Specification, Code NCOs: a W chip of the reflected code lasts at least 69
  // pairs, which make prove-w-chip-pairs proves on the tracker. The first
  // boundary of a run is free. The oldest bit of recent is kept for the lag
  // line checks.
  always_comb begin
    if (sample_valid && sample_boundary) begin
      w_chip_pairs: assume (recent[67:0] == '0);
    end
  end

endmodule

bind ref_tracker w_chip_rule u_w_chip_rule (
  .clk             (clk),
  .rst_n           (rst_n),
  .restart         (restart),
  .sample_valid    (sample_valid),
  .sample_boundary (sample_boundary)
);
