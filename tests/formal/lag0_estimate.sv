// Lag 0 meets its estimate at the head of the queue, bound into coherent_sum for its proof with the read spacing.
module lag0_estimate_check (
  input logic rst_n,
  input logic clear,
  input logic head_valid,
  input logic head_lag0,
  input logic est_valid,
  input logic est_held,
  input logic pop,
  input logic take_held
);

  always_comb begin
    if (rst_n) begin
      never_held: assert (!est_held);
      held_unused: assert (!take_held);
      if (head_valid && head_lag0 && !clear) begin
        lag0_no_wait: assert (est_valid && pop);
      end
    end
  end

endmodule

bind coherent_sum lag0_estimate_check u_lag0_check (
  .rst_n      (rst_n),
  .clear      (clear),
  .head_valid (head_valid),
  .head_lag0  (head_lag0),
  .est_valid  (est_valid),
  .est_held   (est_held),
  .pop        (pop),
  .take_held  (take_held)
);

// Reads of one bank come at least three cycles apart. The delay-line read
// proof assumes this, and here it is proved on the tracker's own reads.
bind delay_line read_spacing_rule #(
  .PROVE (1'b1)
) u_read_spacing (
  .clk        (clk),
  .rst_n      (rst_n),
  .read_valid (read_valid),
  .read_bank  (read_wchip[0])
);
