// Output stream multiplexer that takes whole waveforms from the four channels in turn.
module stream_mux (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // partition streams
  input  logic [3:0][15:0] chan_data,
  input  logic [3:0]       chan_valid,
  input  logic [3:0]       chan_last,
  output logic [3:0]       chan_ready,

  // block output
  output logic [31:0]      wf_data,
  output logic             wf_valid,
  output logic             wf_last,
  input  logic             wf_ready
);

  localparam logic [3:0] READY_LEVEL = 4'd3;   // at least five of eight places free

  logic [3:0]            beat_clock;
  logic [3:0][7:0]       slot_clock;
  logic [3:0]            pointer_clock;
  logic [3:0][15:0]      beat_data;
  logic [3:0]            beat_valid;
  logic [3:0]            beat_last;
  logic [3:0][7:0][15:0] buffer_data;
  logic [3:0][7:0]       buffer_last;
  logic [3:0][3:0]       write_pointer;
  logic [3:0][3:0]       read_pointer;
  logic [3:0][3:0]       count;
  logic [3:0][3:0]       count_next;

  logic                  busy;        // a waveform is being taken
  logic [1:0]            current;
  logic                  header;      // next word opens a waveform
  logic                  found;
  logic [1:0]            choice;
  logic [1:0]            candidate;
  logic                  push;
  logic [7:0][15:0]      current_data;
  logic [7:0]            current_last;
  logic [2:0]            current_slot;
  logic [3:0]            current_count;
  logic [15:0]           upper;
  logic [15:0]           lower;
  logic [31:0]           word;
  logic                  word_last;

  logic [31:0]           skid_data;
  logic                  skid_last;
  logic                  skid_valid;

  // BEAT BUFFERS
  for (genvar k = 0; k < 4; k++) begin : g_channel
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        beat_valid[k] <= 1'b0;
      end else begin
        beat_valid[k] <= chan_valid[k];
      end
    end

    // Beat data is used only with its valid, so it loads only on a valid beat
    clock_gate u_beat_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (chan_valid[k]),
      .test_enable (scan_en),
      .gclk        (beat_clock[k])
    );

    always_ff @(posedge beat_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        beat_data[k] <= '0;
        beat_last[k] <= 1'b0;
      end else begin
        beat_data[k] <= chan_data[k];
        beat_last[k] <= chan_last[k];
      end
    end

    // SLOTS
    for (genvar s = 0; s < 8; s++) begin : g_slot
      clock_gate u_slot_gate (
        .clk         (clk),
        .reset_n     (rst_n),
        .enable      (beat_valid[k] && write_pointer[k][2:0] == 3'(s)),
        .test_enable (scan_en),
        .gclk        (slot_clock[k][s])
      );

      always_ff @(posedge slot_clock[k][s] or negedge rst_n) begin
        if (!rst_n) begin
          buffer_data[k][s] <= '0;
          buffer_last[k][s] <= 1'b0;
        end else begin
          buffer_data[k][s] <= beat_data[k];
          buffer_last[k][s] <= beat_last[k];
        end
      end
    end

    assign count[k]      = write_pointer[k] - read_pointer[k];
    assign count_next[k] = count[k] + {3'd0, beat_valid[k]} - ((push && current == k) ? 4'd2 : 4'd0);

    // POINTERS
    clock_gate u_pointer_gate (
      .clk         (clk),
      .reset_n     (rst_n),
      .enable      (beat_valid[k] || (busy && current == k)),
      .test_enable (scan_en),
      .gclk        (pointer_clock[k])
    );

    always_ff @(posedge pointer_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[k] <= '0;
        read_pointer[k]  <= '0;
      end else begin
        if (beat_valid[k]) begin
          write_pointer[k] <= write_pointer[k] + 4'd1;
        end
        if (push && current == k) begin
          read_pointer[k] <= read_pointer[k] + 4'd2;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        chan_ready[k] <= 1'b0;
      end else begin
        chan_ready[k] <= (count_next[k] <= READY_LEVEL);
      end
    end
  end

  // ROUND ROBIN
  always_comb begin
    found  = 1'b0;
    choice = current;
    for (int step = 1; step <= 4; step++) begin
      candidate = current + 2'(step);
      if (!found && count[candidate] != '0) begin
        found  = 1'b1;
        choice = candidate;
      end
    end
  end

  // WORD ASSEMBLY
  assign current_data  = buffer_data[current];
  assign current_last  = buffer_last[current];
  assign current_slot  = 3'(read_pointer[current]);
  assign current_count = count[current];
  assign upper         = current_data[current_slot];
  assign lower         = current_data[current_slot + 3'd1];
  assign word_last     = current_last[current_slot + 3'd1];
  assign push          = busy && !skid_valid && (current_count >= 4'd2);

  always_comb begin
    word = {upper, lower};
    if (header) begin
      word[31:30] = current;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      current <= 2'd3;
      header  <= 1'b1;
    end else if (!busy) begin
      if (found) begin
        busy    <= 1'b1;
        current <= choice;
      end
    end else if (push) begin
      busy   <= !word_last;
      header <= word_last;
    end
  end

  // OUTPUT SLICE
  // The skid register holds a word while the pin is not ready, which keeps wf_ready
  // to this stage alone. The slice stays on the free clock, as port registers
  // behind a gate arrived 0.7 ns after the others (run R24).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wf_data    <= '0;
      wf_last    <= 1'b0;
      wf_valid   <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (push) begin
      if (!wf_valid || wf_ready) begin
        wf_data  <= word;
        wf_last  <= word_last;
        wf_valid <= 1'b1;
      end else begin
        skid_data  <= word;
        skid_last  <= word_last;
        skid_valid <= 1'b1;
      end
    end else if (wf_valid && wf_ready) begin
      if (skid_valid) begin
        wf_data    <= skid_data;
        wf_last    <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        wf_valid <= 1'b0;
      end
    end
  end

endmodule
