// Integrator writes at least three cycles apart with their W chip and estimate held, assumed or proved.
module write_spacing_rule #(
  parameter bit PROVE = 1'b0     // assert where the writes come from the integrator
) (
  input logic        clk,
  input logic        rst_n,
  input logic        write_valid,
  input logic [10:0] write_wchip,
  input logic [15:0] write_data
);

  logic [1:0]  write_since;      // write_valid one and two cycles before
  logic [10:0] given_wchip;
  logic [15:0] given_data;
  logic        apart;
  logic        held;

  // Not cleared by a restart, so the rule spans restarts too
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_since <= '0;
      given_wchip <= '0;
      given_data  <= '0;
    end else begin
      write_since <= {write_since[0], write_valid};
      if (write_valid) begin
        given_wchip <= write_wchip;
        given_data  <= write_data;
      end
    end
  end

  assign apart = !write_valid || write_since == '0;
  assign held  = write_since == '0 || (write_wchip == given_wchip && write_data == given_data);

  if (PROVE) begin : g_prove
    always_comb begin
      if (rst_n) begin
        writes_apart: assert (apart);
        write_held: assert (held);
      end
    end
  end else begin : g_assume
    always_comb begin
      if (rst_n) begin
        writes_apart: assume (apart);
        write_held: assume (held);
      end
    end
  end

endmodule
