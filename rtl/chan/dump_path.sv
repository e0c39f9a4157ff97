// Dump path of a channel, from the lag sums to the waveform stream and the delay-lock loop.
module dump_path #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control
  input  logic        restart,
  input  logic [9:0]  coh_len,
  input  logic [9:0]  inc_len,
  input  logic [3:0]  coh_shift,
  input  logic [3:0]  pow_shift,
  input  logic        dll_enable,
  input  logic [7:0]  dll_frac,
  input  logic [7:0]  dll_target,
  input  logic [15:0] dll_kp,
  input  logic [15:0] dll_ki,
  input  logic        drop_count_clear,
  input  logic        slip,
  input  logic        epoch,

  // lag dumps
  input  logic        lag_valid,
  input  logic [5:0]  lag_index,
  input  logic [13:0] lag_i,
  input  logic [13:0] lag_q,
  input  logic        est_valid,
  input  logic [15:0] est_value,

  // status
  output logic [31:0] dll_corr,
  output logic [31:0] dll_vel,
  output logic [7:0]  dll_edge,
  output logic [15:0] wf_count,
  output logic [15:0] drop_count,
  output logic        sat_event,
  output logic        drop_event,

  // stream
  output logic [15:0] wf_data,
  output logic        wf_valid,
  output logic        wf_last,
  input  logic        wf_ready
);

  // The coherent memory holds 64 lags, and four waveforms of LAGS words share
  // the 256 words of the waveform memory.
  if (LAGS < 48 || LAGS > 64) begin : g_lags_check
    $fatal(1, "dump_path: LAGS must lie within 48 to 64");
  end

  logic        head_valid;
  logic [5:0]  head_index;
  logic [13:0] head_i;
  logic [13:0] head_q;
  logic        pop;
  logic        lag0_queued;
  logic        lag0_arrival;
  logic        est_held;
  logic        estimate_late;

  logic        sweep_start;
  logic        sweep_last;
  logic [4:0]  wave_tag;
  logic        sum_valid;
  logic [5:0]  sum_index;
  logic [15:0] sum_i_upper;
  logic [15:0] sum_q_upper;
  logic [4:0]  sum_tag;
  logic        complete;

  logic        coherent_enable;
  logic        coherent_write;
  logic        coherent_read;
  logic [5:0]  coherent_address;
  logic [63:0] coherent_write_data;
  logic [63:0] coherent_read_data;

  logic        wave_enable;
  logic        wave_write;
  logic        wave_read;
  logic [7:0]  wave_address;
  logic [31:0] wave_write_data;
  logic [31:0] wave_read_data;

  logic        loop_start;
  logic [1:0]  loop_buffer;
  logic        loop_busy;
  logic        loop_done;
  logic        loop_read;
  logic [7:0]  loop_address;
  logic        stream_start;
  logic [1:0]  stream_buffer;
  logic [31:0] stream_header;
  logic        stream_busy;
  logic        stream_done;
  logic        stream_read;
  logic [7:0]  stream_address;
  logic        port_b_enable;
  logic [7:0]  port_b_address;
  logic [31:0] port_b_data;
  logic [31:0] port_b_read;

  // QUEUE
  assign lag0_arrival = lag_valid && (lag_index == 6'd0);

  dump_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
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

  // COHERENT SUMS
  coherent_sum u_coherent (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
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

  sram_64x64 u_coherent_memory (
    .clk        (clk),
    .enable     (coherent_enable),
    .write      (coherent_write),
    .read       (coherent_read),
    .address    (coherent_address),
    .write_data (coherent_write_data),
    .read_data  (coherent_read_data)
  );

  // INCOHERENT SUMS
  power_sum #(
    .LAGS (LAGS)
  ) u_power (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (restart),
    .sum_valid         (sum_valid),
    .sum_index         (sum_index),
    .sum_i_upper       (sum_i_upper),
    .sum_q_upper       (sum_q_upper),
    .sum_tag           (sum_tag),
    .pow_shift         (pow_shift),
    .memory_enable     (wave_enable),
    .memory_write      (wave_write),
    .memory_read       (wave_read),
    .memory_address    (wave_address),
    .memory_write_data (wave_write_data),
    .memory_read_data  (wave_read_data),
    .complete          (complete),
    .saturated         (sat_event)
  );

  wave_buffers u_buffers (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (restart),
    .sweep_start      (sweep_start),
    .sweep_last       (sweep_last),
    .inc_len          (inc_len),
    .wave_tag         (wave_tag),
    .complete         (complete),
    .saturated        (sat_event),
    .slip             (slip),
    .epoch            (epoch),
    .dll_enable       (dll_enable),
    .pow_shift        (pow_shift),
    .drop_count_clear (drop_count_clear),
    .loop_start       (loop_start),
    .loop_buffer      (loop_buffer),
    .loop_busy        (loop_busy),
    .loop_done        (loop_done),
    .stream_start     (stream_start),
    .stream_buffer    (stream_buffer),
    .stream_header    (stream_header),
    .stream_busy      (stream_busy),
    .stream_done      (stream_done),
    .wf_count         (wf_count),
    .drop_count       (drop_count),
    .drop_event       (drop_event)
  );

  // PORT B
  // The loop has the port whenever it reads, and the stream takes the cycles
  // left over.
  assign port_b_enable  = loop_read || stream_read;
  assign port_b_address = loop_read ? loop_address : stream_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_read <= '0;
    end else begin
      port_b_read <= port_b_data;
    end
  end

  sram_256x32 u_wave_memory (
    .clk          (clk),
    .a_enable     (wave_enable),
    .a_write      (wave_write),
    .a_read       (wave_read),
    .a_address    (wave_address),
    .a_write_data (wave_write_data),
    .a_read_data  (wave_read_data),
    .b_enable     (port_b_enable),
    .b_address    (port_b_address),
    .b_read_data  (port_b_data)
  );

  // DELAY-LOCK LOOP
  edge_loop #(
    .LAGS (LAGS)
  ) u_loop (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (restart),
    .start        (loop_start),
    .buffer       (loop_buffer),
    .busy         (loop_busy),
    .done         (loop_done),
    .dll_frac     (dll_frac),
    .dll_target   (dll_target),
    .dll_kp       (dll_kp),
    .dll_ki       (dll_ki),
    .read_enable  (loop_read),
    .read_address (loop_address),
    .read_data    (port_b_read),
    .dll_corr     (dll_corr),
    .dll_vel      (dll_vel),
    .dll_edge     (dll_edge)
  );

  // STREAM
  wave_stream #(
    .LAGS (LAGS)
  ) u_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (stream_start),
    .buffer       (stream_buffer),
    .header       (stream_header),
    .busy         (stream_busy),
    .done         (stream_done),
    .port_taken   (loop_read),
    .read_enable  (stream_read),
    .read_address (stream_address),
    .read_data    (port_b_read),
    .wf_data      (wf_data),
    .wf_valid     (wf_valid),
    .wf_last      (wf_last),
    .wf_ready     (wf_ready)
  );

  // CHECKS
  // Lag 0 may wait up to five cycles for its estimate, and lag 3 cannot arrive
  // sooner than six cycles after it. An unknown value passes, as in the queue.
  assign estimate_late = lag_valid && (lag_index == 6'd3) && lag0_queued && !est_held && !est_valid;

  assert property (@(posedge clk) disable iff (!rst_n) estimate_late !== 1'b1);

endmodule
