// Streamer that sends a complete waveform as a header and its lag words in 16-bit beats.
module wave_stream #(
  parameter int LAGS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [1:0]  buffer,
  input  logic [31:0] header,
  output logic        busy,
  output logic        done,

  // waveform memory, port B
  input  logic        port_taken,         // the loop reads in this cycle
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,          // registered, two cycles after the read

  // beats
  output logic [15:0] wf_data,
  output logic        wf_valid,
  output logic        wf_last,
  input  logic        wf_ready
);

  localparam int         DEPTH      = 3;
  localparam logic [6:0] WORD_COUNT = 7'(LAGS);

  logic                   stream_clk;
  logic                   word_clk;

  logic [6:0]             fetch_index;    // 0 is the header, k is lag k - 1
  logic                   fetch_open;
  logic                   credit;
  logic                   fetch_header;
  logic                   fetch;
  logic [5:0]             fetch_lag;
  logic                   read1_valid;
  logic                   read1_header;
  logic                   read2_valid;
  logic                   read2_header;

  logic [31:0]            word [DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             in_flight;
  logic [31:0]            head_word;
  logic [6:0]             send_index;     // word being sent
  logic                   half;           // 0 upper, 1 lower
  logic                   send;
  logic                   send_last;
  logic                   pop;

  // CLOCK GATES
  clock_gate u_stream_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (busy || start || send),
    .test_enable (scan_en),
    .gclk        (stream_clk)
  );

  clock_gate u_word_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (read2_valid),
    .test_enable (scan_en),
    .gclk        (word_clk)
  );

  // FETCH
  // Three words, buffered or in flight, cover the three cycles from a read to
  // its word and keep one beat per cycle.
  assign in_flight    = {2'd0, read1_valid} + {2'd0, read2_valid};
  assign credit       = (count + in_flight) < 3'(DEPTH);
  assign fetch_open   = busy && (fetch_index <= WORD_COUNT) && credit;
  assign fetch_header = fetch_open && (fetch_index == 7'd0);
  assign read_enable  = fetch_open && (fetch_index != 7'd0) && !port_taken;
  assign fetch        = fetch_header || read_enable;
  assign fetch_lag    = 6'(fetch_index - 7'd1);
  assign read_address = {buffer, fetch_lag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1_valid  <= 1'b0;
      read1_header <= 1'b0;
      read2_valid  <= 1'b0;
      read2_header <= 1'b0;
    end else begin
      read1_valid  <= fetch;
      read1_header <= fetch_header;
      read2_valid  <= read1_valid;
      read2_header <= read1_header;
    end
  end

  // WORD BUFFER
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        word[k] <= '0;
      end
      write_pointer <= '0;
    end else begin
      for (int k = 0; k < DEPTH; k++) begin
        if (write_pointer == 2'(k)) begin
          word[k] <= read2_header ? header : read_data;
        end
      end
      write_pointer <= next_pointer(write_pointer);
    end
  end

  always_comb begin
    head_word = word[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_pointer == 2'(k)) begin
        head_word = word[k];
      end
    end
  end

  // BEATS
  assign send      = (count != 3'd0) && wf_ready;
  assign send_last = (send_index == WORD_COUNT) && half;
  assign pop       = send && half;
  assign done      = send && send_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      wf_valid <= 1'b0;
      wf_last  <= 1'b0;
    end else begin
      count    <= count + {2'd0, read2_valid} - {2'd0, pop};
      wf_valid <= send;
      wf_last  <= done;
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      half         <= 1'b0;
      send_index   <= '0;
      wf_data      <= '0;
    end else begin
      if (send) begin
        wf_data <= half ? head_word[15:0] : head_word[31:16];
        half    <= !half;
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
        send_index   <= send_index + 7'd1;
      end
      if (start) begin
        send_index <= '0;
      end
    end
  end

  // ENGINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
    end else if (start) begin
      fetch_index <= '0;
    end else if (fetch) begin
      fetch_index <= fetch_index + 7'd1;
    end
  end

  function automatic logic [1:0] next_pointer(input logic [1:0] pointer);
    return (pointer == 2'(DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

endmodule
