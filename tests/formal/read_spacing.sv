// Reads of one delay-line bank at least three cycles apart, assumed or proved.
module read_spacing_rule #(
  parameter bit PROVE = 1'b0     // assert where the reads come from the tracker
) (
  input logic clk,
  input logic rst_n,
  input logic read_valid,
  input logic read_bank
);

  logic [1:0] bank_read;
  logic [1:0] read_before;       // bank read in the cycle before
  logic [1:0] read_earlier;      // and in the one before that
  logic [1:0] too_close;

  assign bank_read = {read_valid && read_bank, read_valid && !read_bank};
  assign too_close = bank_read & (read_before | read_earlier);

  // Not cleared by a restart, because a read in a restart cycle still takes the bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_before  <= '0;
      read_earlier <= '0;
    end else begin
      read_before  <= bank_read;
      read_earlier <= read_before;
    end
  end

  if (PROVE) begin : g_prove
    always_comb begin
      if (rst_n) begin
        reads_apart: assert (too_close == '0);
      end
    end
  end else begin : g_assume
    always_comb begin
      if (rst_n) begin
        reads_apart: assume (too_close == '0);
      end
    end
  end

endmodule
