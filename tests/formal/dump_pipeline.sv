// Timing of lags and estimates through the dump queue, shared by the dump proofs.
module dump_pipeline_check (
  input logic       clk,
  input logic       rst_n,
  input logic       restart,
  input logic       lag_valid,
  input logic [5:0] lag_index,
  input logic       select_valid,
  input logic       select_keep,
  input logic       est_valid,
  input logic       head_valid,
  input logic [5:0] head_index,
  input logic       pop,
  input logic [2:0] count
);

  logic lag0_arrival;
  logic lag0_arrival_q;
  logic lag_valid_q;
  logic head_waited;

  assign lag0_arrival = lag_valid && lag_index == 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag0_arrival_q <= 1'b0;
      lag_valid_q    <= 1'b0;
      head_waited    <= 1'b0;
    end else begin
      lag0_arrival_q <= lag0_arrival;
      lag_valid_q    <= lag_valid;
      head_waited    <= head_valid && !pop && !restart;
    end
  end

  always_comb begin
    if (rst_n) begin
      single_entry: assert (count <= 3'd1);
      lags_apart: assert (!(lag_valid && lag_valid_q));
      estimate_read: assert (lag0_arrival == (select_valid && select_keep));
      estimate_at_head: assert (!est_valid || (head_valid && head_index == 6'd0));
      lag0_fresh: assert (!(head_valid && head_index == 6'd0) || lag0_arrival_q);
      one_wait: assert (!head_waited || !head_valid || pop || restart);
    end
  end

endmodule
