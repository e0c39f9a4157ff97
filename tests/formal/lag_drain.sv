// Index range of the lag bank's drain, bound into lag_bank for its proof.
module lag_drain_check #(
  parameter int GROUPS = 6
) (
  input logic [2:0] pick
);

  always_comb begin
    pick_in_range: assert (pick < GROUPS);
  end

endmodule

bind lag_bank lag_drain_check #(
  .GROUPS (GROUPS)
) u_drain_check (
  .pick (pick)
);
