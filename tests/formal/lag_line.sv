// Written boundaries of the lag line against the W-chip history, shared by the dump proofs.
module lag_line_check #(
  parameter int LAGS = 64
) (
  input logic              rst_n,
  input logic              accepted,
  input logic [68:0]       recent,
  input logic              strobe,
  input logic              ref_written,
  input logic [LAGS/8-1:0] group_strobe,
  input logic [LAGS/8-1:0] group_restart,
  input logic [LAGS-1:0]   tap_written
);

  logic            pending;
  logic [LAGS-1:0] untracked;   // written taps with no boundary at their place in the history

  // A pair is pending from its accept until the groups shift it in, on the
  // edge that ends its strobe.
  assign pending = strobe;

  always_comb begin
    for (int t = 0; t < LAGS; t++) begin
      untracked[t] = tap_written[t] && !(pending ? recent[t + 1] : recent[t]);
    end
  end

  always_comb begin
    if (rst_n) begin
      strobe_follows: assert (strobe == accepted);
      strobes_equal: assert (group_strobe == '0 || group_strobe == '1);
      restarts_equal: assert (group_restart == '0 || group_restart == '1);

      one_boundary: assert ((recent & (recent - 69'd1)) == '0);
      ref_tracked: assert (!ref_written || recent[0]);
      taps_tracked: assert (group_restart[0] || untracked == '0);
    end
  end

endmodule
