// Receiver of one forwarded-clock sample link with the write side of its crossing FIFO.
module link_rx (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       lane,
  input  logic             start,        // LINK_CTRL.start, core domain
  input  logic             read_ready,   // read side out of reset, core domain
  output logic [4:0]       write_gray,
  output logic [15:0][7:0] entries
);

  logic       clk_n;
  logic [3:0] sample_i;
  logic [3:0] sample_q;
  logic       start_synced;
  logic       released;
  logic       write;
  logic [4:0] write_pointer;
  logic [4:0] next_pointer;

  // DDR CAPTURE
  clock_inv u_clock_inv (
    .clk   (clk),
    .clk_n (clk_n)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
    end else begin
      sample_i <= lane;
    end
  end

  always_ff @(posedge clk_n or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= '0;
    end else begin
      sample_q <= lane;
    end
  end

  // CONTROL FROM THE CORE
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start),
    .q     (start_synced)
  );

  sync_2ff u_release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_ready),
    .q     (released)
  );

  assign write = released & start_synced;

  // WRITE POINTER
  assign next_pointer = write_pointer + 5'd1;

  // The hold clears the pointer while the read side is in reset, and both sides restart
  // from zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (!released) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (start_synced) begin
      write_pointer <= next_pointer;
      write_gray    <= next_pointer ^ (next_pointer >> 1);
    end
  end

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (write) begin
      entries[write_pointer[3:0]] <= {sample_i, sample_q};
    end
  end

endmodule
