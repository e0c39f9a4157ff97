// Reflected path and lag bank of one channel, with the single-dump checks of the lag bank.
module lane_cone #(
  parameter int LAGS = 64
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              smp_valid,
  input  logic              step_write,      // any CODE_STEP write timing
  input  logic              ctrl_write,
  input  logic              ctrl_enable,
  input  logic [31:0]       delay,
  input  logic [31:0]       dll_corr,
  input  logic              gen_chip,
  input  logic              gen_boundary,
  input  logic [10:0]       gen_w_count,
  input  logic signed [6:0] ref_wiped_i,
  input  logic signed [6:0] ref_wiped_q
);

  localparam int GROUPS = LAGS / 8;

  logic enable;
  logic restart;
  logic accept;
  logic accepted;

  channel_inputs u_inputs (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .ctrl_write  (ctrl_write),
    .ctrl_enable (ctrl_enable),
    .enable      (enable),
    .restart     (restart),
    .accept      (accept),
    .accepted    (accepted)
  );

  // REFLECTED PATH AND LAG BANK
  logic        ref_advance;
  logic        ref_take;
  logic        ref_strobe;
  logic        ref_chip;
  logic        ref_boundary;
  logic        ref_written;
  logic        read_valid;
  logic [10:0] read_wchip;
  logic        read_keep;
  logic        locked;
  logic        clamped;
  logic [17:0] offset;
  logic        lag_valid;
  logic [5:0]  lag_index;
  logic [13:0] lag_i;
  logic [13:0] lag_q;

  ref_tracker u_tracker (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .restart      (restart),
    .enable       (enable),
    .sample_valid (accept),
    .step_write   (step_write),
    .delay        (delay),
    .dll_corr     (dll_corr),
    .gen_chip     (gen_chip),
    .gen_boundary (gen_boundary),
    .gen_w_count  (gen_w_count),
    .code_advance (ref_advance),
    .code_take    (ref_take),
    .strobe       (ref_strobe),
    .chip         (ref_chip),
    .boundary     (ref_boundary),
    .written      (ref_written),
    .read_valid   (read_valid),
    .read_wchip   (read_wchip),
    .read_keep    (read_keep),
    .locked       (locked),
    .clamped      (clamped),
    .offset       (offset)
  );

  lag_bank #(
    .LAGS (LAGS)
  ) u_lag_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .restart       (restart),
    .strobe        (ref_strobe),
    .sample_i      (ref_wiped_i),
    .sample_q      (ref_wiped_q),
    .code_chip     (ref_chip),
    .code_boundary (ref_boundary),
    .code_written  (ref_written),
    .lag_valid     (lag_valid),
    .lag_index     (lag_index),
    .lag_i         (lag_i),
    .lag_q         (lag_q)
  );

  // LAG LINE
  logic [GROUPS-1:0] group_strobe;
  logic [GROUPS-1:0] group_restart;
  logic [LAGS-1:0]   tap_written;

  for (genvar g = 0; g < GROUPS; g++) begin : g_peek
    assign group_strobe[g]        = u_lag_bank.g_group[g].u_group.group_strobe;
    assign group_restart[g]       = u_lag_bank.g_group[g].u_group.group_restart;
    assign tap_written[8*g +: 8]  = u_lag_bank.g_group[g].u_group.tap_written;
  end

  lag_line_check #(
    .LAGS (LAGS)
  ) u_line_check (
    .rst_n         (rst_n),
    .accepted      (accepted),
    .recent        (u_tracker.u_w_chip_rule.recent),
    .strobe        (ref_strobe),
    .ref_written   (ref_written),
    .group_strobe  (group_strobe),
    .group_restart (group_restart),
    .tap_written   (tap_written)
  );

endmodule

// One lane of a group dumps on a pair, bound into lag_group.
module lane_dump_check #(
  parameter int LANES = 8
) (
  input logic             rst_n,
  input logic             group_strobe,
  input logic [LANES-1:0] lane_dump
);

  always_comb begin
    if (rst_n && group_strobe) begin
      one_lane: assert ((lane_dump & (lane_dump - 1'b1)) == '0);
    end
  end

endmodule

// One group holds a dump at a time, bound into lag_bank.
module group_dump_check #(
  parameter int GROUPS = 8
) (
  input logic              rst_n,
  input logic [GROUPS-1:0] group_dump_valid
);

  always_comb begin
    if (rst_n) begin
      one_group: assert ((group_dump_valid & (group_dump_valid - 1'b1)) == '0);
    end
  end

endmodule

bind lag_group lane_dump_check #(
  .LANES (LANES)
) u_lane_check (
  .rst_n        (rst_n),
  .group_strobe (group_strobe),
  .lane_dump    (lane_dump)
);

bind lag_bank group_dump_check #(
  .GROUPS (GROUPS)
) u_group_check (
  .rst_n            (rst_n),
  .group_dump_valid (group_dump_valid)
);
