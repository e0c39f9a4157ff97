// Reflected path, delay-line read, lag bank, dump queue and coherent stage of one channel.
module dump_cone #(
  parameter int LAGS = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               smp_valid,
  input  logic               step_write,      // any CODE_STEP write timing
  input  logic               ctrl_write,
  input  logic               ctrl_enable,
  input  logic [31:0]        delay,
  input  logic [31:0]        dll_corr,
  input  logic               gen_chip,
  input  logic               gen_boundary,
  input  logic [10:0]        gen_w_count,
  input  logic               estimate_valid,
  input  logic [10:0]        estimate_wchip,
  input  logic signed [15:0] estimate,
  input  logic signed [6:0]  ref_wiped_i,
  input  logic signed [6:0]  ref_wiped_q,
  input  logic [9:0]         coh_len,
  input  logic [3:0]         coh_shift,
  input  logic [4:0]         wave_tag,
  input  logic [63:0]        coherent_read_data
);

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

  // REFLECTED PATH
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

  // DELAY LINE
  logic               est_valid;
  logic signed [15:0] est_value;

  delay_line u_delay_line (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .restart     (restart),
    .write_valid (estimate_valid),
    .write_wchip (estimate_wchip),
    .write_data  (estimate),
    .read_valid  (read_valid),
    .read_wchip  (read_wchip),
    .read_keep   (read_keep),
    .est_valid   (est_valid),
    .est_value   (est_value)
  );

  // LAG BANK
  logic        lag_valid;
  logic [5:0]  lag_index;
  logic [13:0] lag_i;
  logic [13:0] lag_q;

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
  localparam int GROUPS = LAGS / 8;

  logic [GROUPS-1:0] group_strobe;
  logic [GROUPS-1:0] group_restart;
  logic [LAGS-1:0]   tap_written;

  for (genvar g = 0; g < GROUPS; g++) begin : g_peek
    assign group_strobe[g]       = u_lag_bank.g_group[g].u_group.group_strobe;
    assign group_restart[g]      = u_lag_bank.g_group[g].u_group.group_restart;
    assign tap_written[8*g +: 8] = u_lag_bank.g_group[g].u_group.tap_written;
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

  // QUEUE AND COHERENT STAGE
  // Wired as in the dump path.
  logic        head_valid;
  logic [5:0]  head_index;
  logic [13:0] head_i;
  logic [13:0] head_q;
  logic        pop;
  logic        lag0_queued;
  logic        lag0_arrival;
  logic        est_held;
  logic        sweep_start;
  logic        sweep_last;
  logic        coherent_enable;
  logic        coherent_write;
  logic        coherent_read;
  logic [5:0]  coherent_address;
  logic [63:0] coherent_write_data;
  logic        sum_valid;
  logic [5:0]  sum_index;
  logic [15:0] sum_i_upper;
  logic [15:0] sum_q_upper;
  logic [4:0]  sum_tag;

  assign lag0_arrival = lag_valid && (lag_index == 6'd0);

  dump_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .clear       (restart),
    .push        (lag_valid),
    .push_index  (lag_index),
    .push_i      (lag_i),
    .push_q      (lag_q),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_index  (head_index),
    .head_i      (head_i),
    .head_q      (head_q),
    .lag0_queued (lag0_queued)
  );

  coherent_sum u_coherent (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .clear             (restart),
    .head_valid        (head_valid),
    .head_index        (head_index),
    .head_i            (head_i),
    .head_q            (head_q),
    .pop               (pop),
    .lag0_arrival      (lag0_arrival),
    .est_valid         (est_valid),
    .est_value         (est_value),
    .est_held          (est_held),
    .coh_len           (coh_len),
    .coh_shift         (coh_shift),
    .sweep_start       (sweep_start),
    .sweep_last        (sweep_last),
    .wave_tag          (wave_tag),
    .memory_enable     (coherent_enable),
    .memory_write      (coherent_write),
    .memory_read       (coherent_read),
    .memory_address    (coherent_address),
    .memory_write_data (coherent_write_data),
    .memory_read_data  (coherent_read_data),
    .sum_valid         (sum_valid),
    .sum_index         (sum_index),
    .sum_i_upper       (sum_i_upper),
    .sum_q_upper       (sum_q_upper),
    .sum_tag           (sum_tag)
  );

  dump_pipeline_check u_pipeline_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .lag_valid    (lag_valid),
    .lag_index    (lag_index),
    .select_valid (u_delay_line.select_valid),
    .select_keep  (u_delay_line.select_keep),
    .est_valid    (est_valid),
    .head_valid   (head_valid),
    .head_index   (head_index),
    .pop          (pop),
    .count        (u_queue.count)
  );

endmodule
