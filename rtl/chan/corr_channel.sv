// Correlator channel partition with the direct and reflected paths, lag bank and dump.
module corr_channel #(
  parameter int LAGS = 64
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_slip,
  input  logic [3:0]  smp_dir_i,
  input  logic [3:0]  smp_dir_q,
  input  logic [3:0]  smp_ref_i,
  input  logic [3:0]  smp_ref_q,
  input  logic        epoch,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata_in,
  output logic [31:0] cfg_rdata_out,
  output logic [15:0] wf_data,
  output logic        wf_valid,
  output logic        wf_last,
  input  logic        wf_ready,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // LAGS CHECK
  // The coherent memory holds 64 lags and the waveform memory four waveforms of LAGS words.
  if (LAGS < 48 || LAGS > 64) begin : g_lags_check
    $fatal(1, "corr_channel: LAGS is %0d, outside 48 to 64", LAGS);
  end

  // RESET
  logic reset_q;
  logic reset_n;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  // Test mode keeps the partition out of reset so that scan shift reaches every flop.
  assign reset_n = reset_q || test_mode;

  // PORT REGISTERS
  logic              pair_valid;
  logic              pair_slip;
  logic signed [3:0] dir_i;
  logic signed [3:0] dir_q;
  logic signed [3:0] ref_i;
  logic signed [3:0] ref_q;
  logic              epoch_q;
  logic              cfg_sel_q;
  logic              cfg_write_q;
  logic              cfg_read_q;
  logic [8:0]        cfg_addr_q;
  logic [31:0]       cfg_wdata_q;
  logic [31:0]       cfg_rdata_in_q;
  logic              wf_ready_q;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid     <= 1'b0;
      pair_slip      <= 1'b0;
      dir_i          <= '0;
      dir_q          <= '0;
      ref_i          <= '0;
      ref_q          <= '0;
      epoch_q        <= 1'b0;
      cfg_sel_q      <= 1'b0;
      cfg_write_q    <= 1'b0;
      cfg_read_q     <= 1'b0;
      wf_ready_q     <= 1'b0;
    end else begin
      pair_valid     <= smp_valid;
      pair_slip      <= smp_slip;
      dir_i          <= smp_dir_i;
      dir_q          <= smp_dir_q;
      ref_i          <= smp_ref_i;
      ref_q          <= smp_ref_q;
      epoch_q        <= epoch;
      cfg_sel_q      <= cfg_sel;
      cfg_write_q    <= cfg_write;
      cfg_read_q     <= cfg_read;
      wf_ready_q     <= wf_ready;
    end
  end

  // The read-back chain holds its last word between reads, so its register
  // loads only when the word changes.
  logic rdata_in_clk;

  clock_gate u_rdata_in_gate (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .enable      (cfg_rdata_in != cfg_rdata_in_q),
    .test_enable (scan_en),
    .gclk        (rdata_in_clk)
  );

  always_ff @(posedge rdata_in_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rdata_in_q <= '0;
    end else begin
      cfg_rdata_in_q <= cfg_rdata_in;
    end
  end

  // The bus address and data are read only with cfg_sel_q, so they load only
  // with a select.
  logic bus_clk;

  clock_gate u_bus_gate (
    .clk         (core_clk),
    .reset_n     (reset_n),
    .enable      (cfg_sel),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_addr_q  <= '0;
      cfg_wdata_q <= '0;
    end else if (cfg_sel) begin
      cfg_addr_q  <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // REGISTERS
  logic        enable;
  logic        restart;
  logic        dll_enable;
  logic [31:0] carr_dir;
  logic [31:0] carr_ref;
  logic [31:0] code_step;
  logic [9:0]  coh_len;
  logic [9:0]  inc_len;
  logic [3:0]  coh_shift;
  logic [3:0]  pow_shift;
  logic [31:0] delay;
  logic [7:0]  dll_frac;
  logic [7:0]  dll_target;
  logic [15:0] dll_kp;
  logic [15:0] dll_ki;
  logic [11:0] start_x1a;
  logic [11:0] start_x1b;
  logic [11:0] start_x2a;
  logic [11:0] start_x2b;
  logic [5:0]  prn;
  logic        drop_count_clear;
  logic        code_step_write;
  logic        locked;
  logic        clamped;
  logic [17:0] offset;
  logic [31:0] dll_corr;
  logic [31:0] dll_vel;
  logic [7:0]  dll_edge;
  logic [15:0] wf_count;
  logic [15:0] drop_count;
  logic        sat_event;
  logic        drop_event;
  logic        slip_event;

  chan_regs u_regs (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cfg_sel          (cfg_sel_q),
    .cfg_write        (cfg_write_q),
    .cfg_read         (cfg_read_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_rdata_in     (cfg_rdata_in_q),
    .cfg_rdata_out    (cfg_rdata_out),
    .enable           (enable),
    .restart          (restart),
    .dll_enable       (dll_enable),
    .carr_dir         (carr_dir),
    .carr_ref         (carr_ref),
    .code_step        (code_step),
    .coh_len          (coh_len),
    .inc_len          (inc_len),
    .coh_shift        (coh_shift),
    .pow_shift        (pow_shift),
    .delay            (delay),
    .dll_frac         (dll_frac),
    .dll_target       (dll_target),
    .dll_kp           (dll_kp),
    .dll_ki           (dll_ki),
    .start_x1a        (start_x1a),
    .start_x1b        (start_x1b),
    .start_x2a        (start_x2a),
    .start_x2b        (start_x2b),
    .prn              (prn),
    .drop_count_clear (drop_count_clear),
    .code_step_write  (code_step_write),
    .locked           (locked),
    .clamped          (clamped),
    .offset           (offset),
    .dll_corr         (dll_corr),
    .dll_vel          (dll_vel),
    .dll_edge         (dll_edge),
    .wf_count         (wf_count),
    .drop_count       (drop_count),
    .sat_event        (sat_event),
    .slip_event       (slip_event),
    .drop_event       (drop_event)
  );

  // PAIR ACCEPT
  // A pair in the restart cycle is dropped, so the first pair taken sees the cleared state.
  logic accept;

  assign accept = pair_valid && enable && !restart;

  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      slip_event <= 1'b0;
    end else begin
      slip_event <= accept && pair_slip;
    end
  end

  // DIRECT PATH
  logic signed [6:0]  dir_wiped_i;
  logic signed [6:0]  dir_wiped_q;
  logic               dir_carry;
  logic               dir_chip;
  logic               dir_boundary;
  logic [10:0]        dir_w_count;
  logic               estimate_valid;
  logic [10:0]        estimate_wchip;
  logic signed [15:0] estimate;
  logic               unused_dir_wiped_q;

  carrier_nco u_dir_carrier (
    .clk      (core_clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .restart  (restart),
    .advance  (accept),
    .step     (carr_dir),
    .sample_i (dir_i),
    .sample_q (dir_q),
    .wiped_i  (dir_wiped_i),
    .wiped_q  (dir_wiped_q)
  );

  assign unused_dir_wiped_q = ^dir_wiped_q;

  code_nco u_dir_code (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .restart (restart),
    .advance (accept),
    .step    (code_step),
    .carry   (dir_carry)
  );

  pcode_gen u_dir_pcode (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .step      (dir_carry),
    .take      (accept),
    .start_x1a (start_x1a),
    .start_x1b (start_x1b),
    .start_x2a (start_x2a),
    .start_x2b (start_x2b),
    .prn       (prn),
    .chip      (dir_chip),
    .boundary  (dir_boundary),
    .w_count   (dir_w_count)
  );

  w_integrator u_integrator (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .restart        (restart),
    .sample_valid   (accept),
    .code_chip      (dir_chip),
    .code_boundary  (dir_boundary),
    .w_count        (dir_w_count),
    .wiped_i        (dir_wiped_i),
    .estimate_valid (estimate_valid),
    .estimate_wchip (estimate_wchip),
    .estimate       (estimate)
  );

  // REFLECTED PATH
  logic signed [6:0] ref_wiped_i;
  logic signed [6:0] ref_wiped_q;
  logic              ref_advance;
  logic              ref_take;
  logic              ref_carry;
  logic              ref_gen_chip;
  logic              ref_gen_boundary;
  logic [10:0]       ref_w_count;
  logic              ref_strobe;
  logic              ref_chip;
  logic              ref_boundary;
  logic              ref_written;
  logic              read_valid;
  logic [10:0]       read_wchip;
  logic              read_keep;

  carrier_nco u_ref_carrier (
    .clk      (core_clk),
    .rst_n    (reset_n),
    .scan_en  (scan_en),
    .restart  (restart),
    .advance  (accept),
    .step     (carr_ref),
    .sample_i (ref_i),
    .sample_q (ref_q),
    .wiped_i  (ref_wiped_i),
    .wiped_q  (ref_wiped_q)
  );

  code_nco u_ref_code (
    .clk     (core_clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .restart (restart),
    .advance (ref_advance),
    .step    (code_step),
    .carry   (ref_carry)
  );

  pcode_gen u_ref_pcode (
    .clk       (core_clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .restart   (restart),
    .step      (ref_carry),
    .take      (ref_take),
    .start_x1a (start_x1a),
    .start_x1b (start_x1b),
    .start_x2a (start_x2a),
    .start_x2b (start_x2b),
    .prn       (prn),
    .chip      (ref_gen_chip),
    .boundary  (ref_gen_boundary),
    .w_count   (ref_w_count)
  );

  ref_tracker u_tracker (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .enable        (enable),
    .sample_valid  (accept),
    .step_write    (code_step_write),
    .delay         (delay),
    .dll_corr      (dll_corr),
    .gen_chip      (ref_gen_chip),
    .gen_boundary  (ref_gen_boundary),
    .gen_w_count   (ref_w_count),
    .code_advance  (ref_advance),
    .code_take     (ref_take),
    .strobe        (ref_strobe),
    .chip          (ref_chip),
    .boundary      (ref_boundary),
    .written       (ref_written),
    .read_valid    (read_valid),
    .read_wchip    (read_wchip),
    .read_keep     (read_keep),
    .locked        (locked),
    .clamped       (clamped),
    .offset        (offset)
  );

  // DELAY LINE
  logic               est_valid;
  logic signed [15:0] est_value;

  delay_line u_delay_line (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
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
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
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

  // DUMP
  logic [15:0] dump_wf_data;
  logic        dump_wf_valid;
  logic        dump_wf_last;

  dump_path #(
    .LAGS (LAGS)
  ) u_dump (
    .clk              (core_clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .restart          (restart),
    .coh_len          (coh_len),
    .inc_len          (inc_len),
    .coh_shift        (coh_shift),
    .pow_shift        (pow_shift),
    .dll_enable       (dll_enable),
    .dll_frac         (dll_frac),
    .dll_target       (dll_target),
    .dll_kp           (dll_kp),
    .dll_ki           (dll_ki),
    .drop_count_clear (drop_count_clear),
    .slip             (slip_event),
    .epoch            (epoch_q),
    .lag_valid        (lag_valid),
    .lag_index        (lag_index),
    .lag_i            (lag_i),
    .lag_q            (lag_q),
    .est_valid        (est_valid),
    .est_value        (est_value),
    .dll_corr         (dll_corr),
    .dll_vel          (dll_vel),
    .dll_edge         (dll_edge),
    .wf_count         (wf_count),
    .drop_count       (drop_count),
    .sat_event        (sat_event),
    .drop_event       (drop_event),
    .wf_data          (dump_wf_data),
    .wf_valid         (dump_wf_valid),
    .wf_last          (dump_wf_last),
    .wf_ready         (wf_ready_q)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk or negedge reset_n) begin
    if (!reset_n) begin
      wf_data  <= '0;
      wf_valid <= 1'b0;
      wf_last  <= 1'b0;
    end else begin
      wf_data  <= dump_wf_data;
      wf_valid <= dump_wf_valid;
      wf_last  <= dump_wf_last;
    end
  end

  // SCAN
  // The chains are stitched after synthesis.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = 2'b00;

endmodule
