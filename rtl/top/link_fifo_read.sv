// Read side of one link's crossing FIFO in the core clock domain.
module link_fifo_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [4:0]       write_gray,   // link domain
  input  logic [15:0][7:0] entries,      // link domain, read behind the synchronised pointer
  input  logic             read,
  input  logic             flush,
  output logic             ready,
  output logic [4:0]       arrived,
  output logic [4:0]       occupancy,
  output logic [7:0]       read_data
);

  logic [4:0] gray_synced;
  logic [4:0] synced_pointer;
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;

  // RESET STATE
  // Registered so that the writer hold crosses from a flop and not from the reset logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // WRITE POINTER
  sync_2ff #(
    .WIDTH (5)
  ) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (gray_synced)
  );

  for (genvar i = 0; i < 5; i++) begin : g_binary
    assign synced_pointer[i] = ^gray_synced[4:i];
  end

  assign arrived = synced_pointer - write_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= synced_pointer;
    end
  end

  // READ POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (flush) begin
      read_pointer <= write_pointer;
    end else if (read) begin
      read_pointer <= read_pointer + 5'd1;
    end
  end

  assign occupancy = write_pointer - read_pointer;
  assign read_data = entries[read_pointer[3:0]];

endmodule
