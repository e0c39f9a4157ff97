// Bookkeeping of the four waveform buffers and their header fields.
module wave_buffers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,

  // sweeps
  input  logic        sweep_start,
  input  logic        sweep_last,
  input  logic [9:0]  inc_len,
  output logic [4:0]  wave_tag,           // {power, first, done, buffer}

  // events
  input  logic        complete,
  input  logic        saturated,
  input  logic        slip,
  input  logic        epoch,
  input  logic        dll_enable,
  input  logic [3:0]  pow_shift,
  input  logic        drop_count_clear,

  // loop
  output logic        loop_start,
  output logic [1:0]  loop_buffer,
  input  logic        loop_busy,
  input  logic        loop_done,

  // stream
  output logic        stream_start,
  output logic [1:0]  stream_buffer,
  output logic [31:0] stream_header,
  input  logic        stream_busy,
  input  logic        stream_done,

  // status
  output logic [15:0] wf_count,
  output logic [15:0] drop_count,
  output logic        drop_event
);

  // Each pointer counts waveforms modulo 8, and its low two bits name the
  // buffer. The order is stream <= loop <= complete <= sum <= stream + 4.
  logic [2:0]       sum_pointer;
  logic [2:0]       complete_pointer;
  logic [2:0]       loop_pointer;
  logic [2:0]       stream_pointer;
  logic [2:0]       occupied;
  logic [2:0]       restart_pointer;

  logic             sweep_clk;
  logic             wave_clk;

  logic [9:0]       interval_count;
  logic [4:0]       sweep_tag;
  logic             buffer_full;
  logic             power;
  logic             wave_first;
  logic             wave_done;
  logic [4:0]       start_tag;
  logic             drop;

  logic             wave_saturated;
  logic [7:0]       slip_count;
  logic [7:0]       epoch_count;
  logic [3:0]       loop_wanted;
  logic [28:0]      header [4];           // {seq, pow_shift, sat, slips, epochs}
  logic [28:0]      stream_fields;
  logic             stream_slip;
  logic             loop_pending;
  logic             loop_skip;

  // CLOCK GATES
  // The sweep registers load at a sweep start, the waveform registers at a
  // completion or a header event, and both on a clear.
  clock_gate u_sweep_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (sweep_start || drop_count_clear || clear),
    .test_enable (scan_en),
    .gclk        (sweep_clk)
  );

  clock_gate u_wave_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (complete || saturated || slip || epoch || clear),
    .test_enable (scan_en),
    .gclk        (wave_clk)
  );

  // SWEEP DECISION
  assign occupied    = sum_pointer - stream_pointer;
  assign buffer_full = (occupied == 3'd4);
  assign power       = sweep_last && !buffer_full;
  assign drop        = sweep_start && sweep_last && buffer_full;
  assign wave_first  = (interval_count == 10'd0);
  assign wave_done   = (interval_count >= inc_len);
  assign start_tag   = {power, wave_first, wave_done, sum_pointer[1:0]};
  assign wave_tag    = sweep_start ? start_tag : sweep_tag;

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_tag      <= '0;
      interval_count <= '0;
    end else if (clear) begin
      sweep_tag      <= '0;
      interval_count <= '0;
    end else if (sweep_start) begin
      sweep_tag <= start_tag;
      if (power) begin
        interval_count <= wave_done ? 10'd0 : interval_count + 10'd1;
      end
    end
  end

  // POINTERS
  // A restart frees every buffer but one whose stream has begun, which is sent
  // to its end so that the stream stays whole.
  assign restart_pointer = stream_pointer + {2'd0, stream_busy};

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_pointer <= '0;
    end else if (clear) begin
      sum_pointer <= restart_pointer;
    end else if (sweep_start && power && wave_done) begin
      sum_pointer <= sum_pointer + 3'd1;
    end
  end

  always_ff @(posedge wave_clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_pointer <= '0;
    end else if (clear) begin
      complete_pointer <= restart_pointer;
    end else if (complete) begin
      complete_pointer <= complete_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_pointer <= '0;
    end else if (clear) begin
      loop_pointer <= restart_pointer;
    end else if (loop_done || loop_skip) begin
      loop_pointer <= loop_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_pointer <= '0;
    end else if (stream_done) begin
      stream_pointer <= stream_pointer + 3'd1;
    end
  end

  // COMPLETION
  always_ff @(posedge wave_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        header[k] <= '0;
      end
      loop_wanted <= '0;
      wf_count    <= '0;
    end else if (clear) begin
      loop_wanted <= '0;
      wf_count    <= '0;
    end else if (complete) begin
      header[complete_pointer[1:0]]      <= {wf_count[7:0] + 8'd1, pow_shift, wave_saturated, slip_count, epoch_count};
      loop_wanted[complete_pointer[1:0]] <= dll_enable;
      wf_count                           <= wf_count + 16'd1;
    end
  end

  // Saturations and slips in the completion cycle count for the next waveform.
  always_ff @(posedge wave_clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_saturated <= 1'b0;
      slip_count     <= '0;
      epoch_count    <= '0;
    end else if (clear) begin
      wave_saturated <= 1'b0;
      slip_count     <= '0;
      epoch_count    <= '0;
    end else begin
      if (complete) begin
        wave_saturated <= saturated;
      end else if (saturated) begin
        wave_saturated <= 1'b1;
      end
      if (complete) begin
        slip_count <= {7'd0, slip};
      end else if (slip && slip_count != 8'hFF) begin
        slip_count <= slip_count + 8'd1;
      end
      if (epoch) begin
        epoch_count <= epoch_count + 8'd1;
      end
    end
  end

  // DROPS
  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_count_clear) begin
      drop_count <= {15'd0, drop};
    end else if (drop && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= drop;
    end
  end

  // LOOP AND STREAM
  // A waveform that the loop need not read passes the loop in one cycle.
  assign loop_pending = (loop_pointer != complete_pointer);
  assign loop_buffer  = loop_pointer[1:0];
  assign loop_start   = loop_pending && loop_wanted[loop_buffer] && !loop_busy && !clear;
  assign loop_skip    = loop_pending && !loop_wanted[loop_buffer] && !loop_busy;

  assign stream_buffer = stream_pointer[1:0];
  assign stream_start  = (stream_pointer != loop_pointer) && !stream_busy && !clear;
  assign stream_fields = header[stream_buffer];
  assign stream_slip   = (stream_fields[15:8] != 8'd0);
  assign stream_header = {2'b00, stream_fields[28:16], stream_slip, stream_fields[15:0]};

endmodule
