// Top level of the Funen-CORR correlator with its four channel partitions.
module funen_corr (
  // zenith link
  input  logic        dir_fclk,
  input  logic [3:0]  dir_data,
  input  logic        dir_rst_n,

  // nadir link
  input  logic        ref_fclk,
  input  logic [3:0]  ref_data,
  input  logic        ref_rst_n,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // waveform stream and epoch
  output logic [31:0] wf_data,
  output logic        wf_valid,
  output logic        wf_last,
  input  logic        wf_ready,
  input  logic        epoch,

  // core clock and test
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [10:0] scan_in,
  output logic [10:0] scan_out
);

  logic             core_clock;
  logic             dir_clock;
  logic             ref_clock;
  logic             reg_clock;

  logic             core_reset_n;
  logic             dir_reset_n;
  logic             ref_reset_n;
  logic             dir_writer_reset_n;
  logic             ref_writer_reset_n;
  logic             reg_reset_n;
  logic             reg_warning_n;
  logic             dir_core_reset_n;
  logic             ref_core_reset_n;
  logic             dir_read_reset_n;
  logic             ref_read_reset_n;
  logic [3:0]       chan_reset_n;

  logic             link_start;
  logic             link_resync;
  logic             lost_clear;
  logic [4:0]       dir_gray;
  logic [4:0]       ref_gray;
  logic [15:0][7:0] dir_entries;
  logic [15:0][7:0] ref_entries;
  logic             dir_ready;
  logic             ref_ready;
  logic [4:0]       dir_arrived;
  logic [4:0]       ref_arrived;
  logic [4:0]       dir_occupancy;
  logic [4:0]       ref_occupancy;
  logic [7:0]       dir_entry;
  logic [7:0]       ref_entry;
  logic             dir_read;
  logic             ref_read;
  logic             dir_flush;
  logic             ref_flush;

  logic             smp_valid;
  logic             smp_slip;
  logic [3:0]       smp_dir_i;
  logic [3:0]       smp_dir_q;
  logic [3:0]       smp_ref_i;
  logic [3:0]       smp_ref_q;
  logic             aligned;
  logic             slip_event;
  logic             timeout_event;
  logic             overflow_event;
  logic             drift_event;
  logic [31:0]      lost_count;
  logic [10:0]      align_offset;
  logic [27:0]      align_sum;

  logic             access_start;
  logic             access_write;
  logic [11:0]      access_address;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;

  logic             model_write;
  logic [3:0]       model_address;
  logic [31:0]      model_wdata;
  logic [31:0]      model_rdata;
  logic             model_cfg_write;
  logic [1:0]       model_cfg_channel;
  logic [31:0]      model_cfg_data;

  logic [3:0]       cfg_sel;
  logic             cfg_write;
  logic             cfg_read;
  logic [8:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] chain;

  logic             epoch_in;
  logic             epoch_last;
  logic             epoch_pulse;
  logic             epoch_strobe;

  logic [3:0][15:0] chan_wf_data;
  logic [3:0]       chan_wf_valid;
  logic [3:0]       chan_wf_last;
  logic [3:0]       chan_wf_ready;
  logic             unused_scan_in;

  // CLOCK ENTRY
  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_dir_clock_mux (
    .clk_func (dir_fclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (dir_clock)
  );

  clock_mux u_ref_clock_mux (
    .clk_func (ref_fclk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (ref_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk_func (reg_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (reg_clock)
  );

  // RESETS
  // The core reset enters the core logic at a core_clk edge, because the bus
  // side's read data has no reset and loads from flops that the reset clears
  clocked_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .warning_n (),
    .rst_out_n (core_reset_n)
  );

  // A writer enters reset at once with its read side, so that a core reset
  // clears the write pointer even while the link clock is stopped. A link reset
  // reaches its writer only through the read side, since the read side samples
  // the writer and must be in reset before the writer clears.
  assign dir_writer_reset_n = dir_ready;
  assign ref_writer_reset_n = ref_ready;

  reset_sync u_dir_reset (
    .clk       (dir_clock),
    .rst_in_n  (dir_writer_reset_n),
    .test_mode (test_mode),
    .rst_out_n (dir_reset_n)
  );

  reset_sync u_ref_reset (
    .clk       (ref_clock),
    .rst_in_n  (ref_writer_reset_n),
    .test_mode (test_mode),
    .rst_out_n (ref_reset_n)
  );

  // The bus side enters reset at a reg_clk edge, because its held request has
  // no reset and loads from flops that the reset clears. The warning stops the
  // handshake one edge before, so no handshake flop rises at the edge that
  // asserts the reset.
  clocked_reset_sync #(
    .WARNED (1'b1)
  ) u_reg_reset (
    .clk       (reg_clock),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .warning_n (reg_warning_n),
    .rst_out_n (reg_reset_n)
  );

  // A link reset enters the read side at a core_clk edge, because the pairer and
  // the register bank, which stay out of that reset, take the read side's flops
  clocked_reset_sync u_dir_core_reset (
    .clk       (core_clock),
    .rst_in_n  (dir_rst_n),
    .test_mode (test_mode),
    .warning_n (),
    .rst_out_n (dir_core_reset_n)
  );

  clocked_reset_sync u_ref_core_reset (
    .clk       (core_clock),
    .rst_in_n  (ref_rst_n),
    .test_mode (test_mode),
    .warning_n (),
    .rst_out_n (ref_core_reset_n)
  );

  // Each FIFO read side is cleared by the core reset and by its own link reset
  assign dir_read_reset_n = core_reset_n & dir_core_reset_n;
  assign ref_read_reset_n = core_reset_n & ref_core_reset_n;

  // PARTITION RESET PIPELINE
  for (genvar k = 0; k < 4; k++) begin : g_chan_reset
    reset_sync u_chan_reset (
      .clk       (core_clock),
      .rst_in_n  (core_reset_n),
      .test_mode (test_mode),
      .rst_out_n (chan_reset_n[k])
    );
  end

  // SAMPLE LINKS
  link_rx u_dir_rx (
    .clk        (dir_clock),
    .rst_n      (dir_reset_n),
    .lane       (dir_data),
    .start      (link_start),
    .read_ready (dir_ready),
    .write_gray (dir_gray),
    .entries    (dir_entries)
  );

  link_rx u_ref_rx (
    .clk        (ref_clock),
    .rst_n      (ref_reset_n),
    .lane       (ref_data),
    .start      (link_start),
    .read_ready (ref_ready),
    .write_gray (ref_gray),
    .entries    (ref_entries)
  );

  link_fifo_read u_dir_fifo (
    .clk        (core_clock),
    .rst_n      (dir_read_reset_n),
    .write_gray (dir_gray),
    .entries    (dir_entries),
    .read       (dir_read),
    .flush      (dir_flush),
    .ready      (dir_ready),
    .arrived    (dir_arrived),
    .occupancy  (dir_occupancy),
    .read_data  (dir_entry)
  );

  link_fifo_read u_ref_fifo (
    .clk        (core_clock),
    .rst_n      (ref_read_reset_n),
    .write_gray (ref_gray),
    .entries    (ref_entries),
    .read       (ref_read),
    .flush      (ref_flush),
    .ready      (ref_ready),
    .arrived    (ref_arrived),
    .occupancy  (ref_occupancy),
    .read_data  (ref_entry)
  );

  sample_pairer u_pairer (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .start          (link_start),
    .resync         (link_resync),
    .lost_clear     (lost_clear),
    .dir_ready      (dir_ready),
    .dir_arrived    (dir_arrived),
    .dir_occupancy  (dir_occupancy),
    .dir_data       (dir_entry),
    .dir_read       (dir_read),
    .dir_flush      (dir_flush),
    .ref_ready      (ref_ready),
    .ref_arrived    (ref_arrived),
    .ref_occupancy  (ref_occupancy),
    .ref_data       (ref_entry),
    .ref_read       (ref_read),
    .ref_flush      (ref_flush),
    .smp_valid      (smp_valid),
    .smp_slip       (smp_slip),
    .smp_dir_i      (smp_dir_i),
    .smp_dir_q      (smp_dir_q),
    .smp_ref_i      (smp_ref_i),
    .smp_ref_q      (smp_ref_q),
    .aligned        (aligned),
    .slip_event     (slip_event),
    .timeout_event  (timeout_event),
    .overflow_event (overflow_event),
    .drift_event    (drift_event),
    .lost_count     (lost_count),
    .offset         (align_offset),
    .window_sum     (align_sum)
  );

  // REGISTERS
  reg_port u_reg_port (
    .reg_clk        (reg_clock),
    .reg_rst_n      (reg_reset_n),
    .reg_warning_n  (reg_warning_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (core_clock),
    .core_rst_n     (core_reset_n),
    .core_pin_rst_n (core_rst_n),
    .scan_en        (scan_en),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  reg_bank u_reg_bank (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .link_start        (link_start),
    .link_resync       (link_resync),
    .lost_clear        (lost_clear),
    .aligned           (aligned),
    .slip_event        (slip_event),
    .timeout_event     (timeout_event),
    .overflow_event    (overflow_event),
    .drift_event       (drift_event),
    .lost_count        (lost_count),
    .align_offset      (align_offset),
    .align_sum         (align_sum),
    .model_write       (model_write),
    .model_address     (model_address),
    .model_wdata       (model_wdata),
    .model_rdata       (model_rdata),
    .model_cfg_write   (model_cfg_write),
    .model_cfg_channel (model_cfg_channel),
    .model_cfg_data    (model_cfg_data),
    .cfg_sel           (cfg_sel),
    .cfg_write         (cfg_write),
    .cfg_read          (cfg_read),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (chain[3])
  );

  // EPOCH
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      epoch_in     <= 1'b0;
      epoch_last   <= 1'b0;
      epoch_strobe <= 1'b0;
    end else begin
      epoch_in     <= epoch;
      epoch_last   <= epoch_in;
      epoch_strobe <= epoch_pulse;
    end
  end

  assign epoch_pulse = epoch_in && !epoch_last;

  delay_model u_delay_model (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .epoch       (epoch_pulse),
    .write       (model_write),
    .address     (model_address),
    .wdata       (model_wdata),
    .rdata       (model_rdata),
    .cfg_write   (model_cfg_write),
    .cfg_channel (model_cfg_channel),
    .cfg_data    (model_cfg_data)
  );

  // CHANNEL PARTITIONS
  // The read-back chain runs u_chan2, u_chan3, u_chan1, u_chan0 and ends at the
  // register bank in the north strip. In that order it crosses the middle of the
  // array once, where the configuration bus also has to pass.
  corr_channel u_chan0 (
    .core_clk      (core_clock),
    .rst_n         (chan_reset_n[0]),
    .smp_valid     (smp_valid),
    .smp_slip      (smp_slip),
    .smp_dir_i     (smp_dir_i),
    .smp_dir_q     (smp_dir_q),
    .smp_ref_i     (smp_ref_i),
    .smp_ref_q     (smp_ref_q),
    .epoch         (epoch_strobe),
    .cfg_sel       (cfg_sel[0]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata_in  (chain[2]),
    .cfg_rdata_out (chain[3]),
    .wf_data       (chan_wf_data[0]),
    .wf_valid      (chan_wf_valid[0]),
    .wf_last       (chan_wf_last[0]),
    .wf_ready      (chan_wf_ready[0]),
    .scan_in       (scan_in[1:0]),
    .scan_out      (scan_out[1:0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  corr_channel u_chan1 (
    .core_clk      (core_clock),
    .rst_n         (chan_reset_n[1]),
    .smp_valid     (smp_valid),
    .smp_slip      (smp_slip),
    .smp_dir_i     (smp_dir_i),
    .smp_dir_q     (smp_dir_q),
    .smp_ref_i     (smp_ref_i),
    .smp_ref_q     (smp_ref_q),
    .epoch         (epoch_strobe),
    .cfg_sel       (cfg_sel[1]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata_in  (chain[1]),
    .cfg_rdata_out (chain[2]),
    .wf_data       (chan_wf_data[1]),
    .wf_valid      (chan_wf_valid[1]),
    .wf_last       (chan_wf_last[1]),
    .wf_ready      (chan_wf_ready[1]),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  corr_channel u_chan2 (
    .core_clk      (core_clock),
    .rst_n         (chan_reset_n[2]),
    .smp_valid     (smp_valid),
    .smp_slip      (smp_slip),
    .smp_dir_i     (smp_dir_i),
    .smp_dir_q     (smp_dir_q),
    .smp_ref_i     (smp_ref_i),
    .smp_ref_q     (smp_ref_q),
    .epoch         (epoch_strobe),
    .cfg_sel       (cfg_sel[2]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata_in  (32'd0),
    .cfg_rdata_out (chain[0]),
    .wf_data       (chan_wf_data[2]),
    .wf_valid      (chan_wf_valid[2]),
    .wf_last       (chan_wf_last[2]),
    .wf_ready      (chan_wf_ready[2]),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  corr_channel u_chan3 (
    .core_clk      (core_clock),
    .rst_n         (chan_reset_n[3]),
    .smp_valid     (smp_valid),
    .smp_slip      (smp_slip),
    .smp_dir_i     (smp_dir_i),
    .smp_dir_q     (smp_dir_q),
    .smp_ref_i     (smp_ref_i),
    .smp_ref_q     (smp_ref_q),
    .epoch         (epoch_strobe),
    .cfg_sel       (cfg_sel[3]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata_in  (chain[0]),
    .cfg_rdata_out (chain[1]),
    .wf_data       (chan_wf_data[3]),
    .wf_valid      (chan_wf_valid[3]),
    .wf_last       (chan_wf_last[3]),
    .wf_ready      (chan_wf_ready[3]),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // WAVEFORM STREAM
  stream_mux u_stream_mux (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .chan_data  (chan_wf_data),
    .chan_valid (chan_wf_valid),
    .chan_last  (chan_wf_last),
    .chan_ready (chan_wf_ready),
    .wf_data    (wf_data),
    .wf_valid   (wf_valid),
    .wf_last    (wf_last),
    .wf_ready   (wf_ready)
  );

  // TOP SCAN CHAINS
  // Chains 8 to 10 are stitched through the top's own flops at scan insertion, and
  // until then their inputs end here and their outputs are tied low
  assign unused_scan_in = ^scan_in[10:8];
  assign scan_out[10:8] = 3'b000;

endmodule
