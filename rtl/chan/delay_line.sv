// Delay line of W-bit estimates in two single-port banks, even and odd W chips.
module delay_line (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               restart,
  input  logic               write_valid,
  input  logic [10:0]        write_wchip,     // held until the next write
  input  logic signed [15:0] write_data,
  input  logic               read_valid,
  input  logic [10:0]        read_wchip,
  input  logic               read_keep,       // estimate goes on to the dump
  output logic               est_valid,
  output logic signed [15:0] est_value
);

  logic              write_waiting;
  logic              write_pending;
  logic              write_go;
  logic              write_bank;
  logic              read_bank;
  logic [1:0]        bank_read;
  logic [1:0]        bank_write;
  logic [9:0]        bank_address [2];
  logic [15:0]       bank_dout [2];
  logic [1:0]        bank_settling;   // read last cycle, output not yet captured
  logic              data_valid;
  logic              data_keep;
  logic              data_bank;
  logic              select_valid;
  logic              select_keep;
  logic              select_bank;
  logic              data_clk;

  // ARBITRATION
  // A read goes first. Its bank then takes no access in the next cycle either,
  // because the read output is captured at the second edge after the read (a
  // two-cycle path). A write to that bank waits up to two cycles, which is
  // enough because reads and writes each come once per W chip.
  assign write_bank    = write_wchip[0];
  assign read_bank     = read_wchip[0];
  assign write_pending = write_valid || write_waiting;
  assign write_go      = write_pending && !bank_read[write_bank] && !bank_settling[write_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
    end else if (restart) begin
      write_waiting <= 1'b0;
    end else begin
      write_waiting <= write_pending && !write_go;
    end
  end

  // Not cleared by a restart, so that no write meets a read's output either way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_settling <= '0;
    end else begin
      bank_settling <= bank_read;
    end
  end

  // READ DATA CLOCK
  clock_gate u_data_gate (
    .clk         (clk),
    .reset_n     (rst_n),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  // BANKS
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b]    = read_valid && read_bank == 1'(b);
    assign bank_write[b]   = write_go && write_bank == 1'(b);
    assign bank_address[b] = bank_read[b] ? read_wchip[10:1] : write_wchip[10:1];

    sram_1024x16 u_sram (
      .clk        (clk),
      .enable     (bank_read[b] || bank_write[b]),
      .write      (bank_write[b]),
      .read       (bank_read[b]),
      .address    (bank_address[b]),
      .write_data (write_data),
      .read_data  (bank_dout[b])
    );
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid   <= 1'b0;
      data_keep    <= 1'b0;
      data_bank    <= 1'b0;
      select_valid <= 1'b0;
      select_keep  <= 1'b0;
      select_bank  <= 1'b0;
    end else if (restart) begin
      data_valid   <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      data_valid   <= read_valid;
      data_keep    <= read_keep;
      data_bank    <= read_bank;
      select_valid <= data_valid;
      select_keep  <= data_keep;
      select_bank  <= data_bank;
    end
  end

  // ESTIMATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else if (restart) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= select_valid && select_keep;
    end
  end

  // The read output is captured two edges after the read, with the bank
  // selected in front of the one register. The constraints carry this as a
  // multicycle path, which rests on the bank taking no access in between.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_value <= '0;
    end else if (!restart && select_valid) begin
      est_value <= select_bank ? bank_dout[1] : bank_dout[0];
    end
  end

endmodule
