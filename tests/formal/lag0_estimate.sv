// Lag 0 meets its estimate at the head of the queue, bound into coherent_sum for its proof.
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
