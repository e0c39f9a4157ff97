// Single occupancy of the dump queue, bound into dump_queue for its proof.
module queue_single_check (
  input logic       rst_n,
  input logic       clear,
  input logic       push,
  input logic [2:0] slot
);

  always_comb begin
    if (rst_n) begin
      push_at_head: assert (!push || clear || slot == 3'd0);
    end
  end

endmodule

bind dump_queue queue_single_check u_single_check (
  .rst_n (rst_n),
  .clear (clear),
  .push  (push),
  .slot  (slot)
);
