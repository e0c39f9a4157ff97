// Loop clock edges between the edge index and its copy in dll_edge, bound into edge_loop for its proof.
module edge_count_check (
  input logic       clk,
  input logic       rst_n,
  input logic       loop_clk,
  input logic       scan_en,
  input logic       clear,
  input logic [2:0] state,
  input logic [3:0] step,
  input logic       read2_valid,
  input logic       above,
  input logic [7:0] dll_edge
);

  localparam logic [2:0] SEARCH     = 3'd3;
  localparam logic [2:0] GAIN       = 3'd4;
  localparam logic [2:0] VELOCITY   = 3'd5;
  localparam logic [2:0] CORRECTION = 3'd6;

  logic       started = 1'b0;
  logic       edge_load;
  logic [3:0] edges;     // loop clock edges since the last load of the edge index, saturating
  logic [3:0] edges_before;
  logic [7:0] copy_before;

  clock_toggle u_toggle (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign edge_load = !clear && state == SEARCH && read2_valid && above;

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      edges <= 4'd15;
    end else if (edge_load) begin
      edges <= 4'd1;
    end else if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  // Values before the last loop clock edge
  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      edges_before <= 4'd15;
      copy_before  <= '0;
    end else begin
      edges_before <= edges;
      copy_before  <= dll_edge;
    end
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
    functional_mode: assume (!scan_en);

    if (rst_n) begin
      if (state == GAIN) begin
        gain_steps: assert (step <= 4'd9);
        gain_edges: assert (edges == step + 4'd1);
      end
      if (state == VELOCITY) begin
        velocity_edges: assert (edges == 4'd11);
      end
      if (state == CORRECTION) begin
        twelve_edges: assert (edges == 4'd12);
      end
      if (dll_edge != copy_before) begin
        copy_after_twelve: assert (edges_before == 4'd12);
      end
    end
  end

endmodule

bind edge_loop edge_count_check u_edge_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .loop_clk    (loop_clk),
  .scan_en     (scan_en),
  .clear       (clear),
  .state       (state),
  .step        (step),
  .read2_valid (read2_valid),
  .above       (above),
  .dll_edge    (dll_edge)
);
